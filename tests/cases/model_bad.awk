function shifted(text,    out, number) {
    out = ""
    while (match(text, /-?[0-9]+(\.[0-9]+)?/)) {
        number = substr(text, RSTART, RLENGTH)
        out = out substr(text, 1, RSTART - 1) sprintf("%.5f", number + added)
        text = substr(text, RSTART + RLENGTH)
    }
    return out text
}

/^ *pin\(/ { inside = index($0, "pin(\"" pin "\")") > 0; arc = 0 }
/^ *timing\(\) *\{/ { arc = 0 }
inside && $0 ~ "timing_type : " check ";" { arc = 1 }
arc && /_constraint\(/ { table = 1; tables++ }
table && /^ *(values\()?"/ { $0 = shifted($0) }
table && /^ *\}/ { table = 0 }
{ print }

END {
    if (!tables) {
        print "no " check " table of pin " pin > "/dev/stderr"
        exit 1
    }
}
