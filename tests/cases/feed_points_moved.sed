# the first met5 strap of VPWR moved by 1 um, its digit of whole microns counted up (9 to 0) at both ends
/^    - VPWR /,/ met5 / {
    / met5 / {
        s/\(( [0-9]* [0-9]*\)\([0-9]\)\([0-9][0-9][0-9] )\)/\1<\2>\3/g
        s/<0>/1/g; s/<1>/2/g; s/<2>/3/g; s/<3>/4/g; s/<4>/5/g
        s/<5>/6/g; s/<6>/7/g; s/<7>/8/g; s/<8>/9/g; s/<9>/0/g
    }
}
