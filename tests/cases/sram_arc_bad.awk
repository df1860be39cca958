# the first cell_rise table of a liberty view, 20% slower
/cell_rise *\(/ && !done { inside = 1 }
inside && /values *\(/ { scaling = 1 }
scaling {
    rest = $0
    line = ""
    while (match(rest, /[0-9]+\.[0-9]+([eE][-+]?[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.6g", substr(rest, RSTART, RLENGTH) * 1.2)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
    if ($0 ~ /\) *;/) { scaling = 0; inside = 0; done = 1 }
}
{ print }
