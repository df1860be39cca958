# the east end of the first met5 strap of VGND moved by 1 um in y, as in the moved case
/^    - VGND /,/ met5 / {
    / met5 / {
        s/\(( [0-9]* [0-9]*\)\([0-9]\)\([0-9][0-9][0-9] )\)$/\1<\2>\3/
        s/<0>/1/; s/<1>/2/; s/<2>/3/; s/<3>/4/; s/<4>/5/
        s/<5>/6/; s/<6>/7/; s/<7>/8/; s/<8>/9/; s/<9>/0/
    }
}
