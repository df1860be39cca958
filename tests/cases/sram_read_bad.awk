function shifted(text,    out, quoted, number) {
    out = ""
    while (match(text, /"[^"]*"/)) {
        out = out substr(text, 1, RSTART - 1)
        quoted = substr(text, RSTART, RLENGTH)
        text = substr(text, RSTART + RLENGTH)
        while (match(quoted, /-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?/)) {
            number = substr(quoted, RSTART, RLENGTH)
            out = out substr(quoted, 1, RSTART - 1) sprintf("%.5f", number + added)
            quoted = substr(quoted, RSTART + RLENGTH)
        }
        out = out quoted
    }
    return out text
}

{ before = depth }
!output && /^[ \t]*(bus|pin)[ \t]*\([ \t]*"?dout0/ { output = 1; output_depth = before }
output && !table && /^[ \t]*cell_(rise|fall)[ \t]*\(/ { table = 1; table_depth = before; tables++ }
table && /values[ \t]*\(/ { values = 1 }
values { $0 = shifted($0) }
values && /\)[ \t]*;/ { values = 0 }
{
    print
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (table && depth <= table_depth) table = 0
    if (output && depth <= output_depth) output = 0
}

END {
    if (!tables) {
        print "no clk0 to dout0 delay table" > "/dev/stderr"
        exit 1
    }
}
