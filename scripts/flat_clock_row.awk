# One line for the README's table of targets: over every mode, the range of
# core_clk insertion at all sinks and the widest skew, at each corner.
$3 == "all" || $3 == "registers" {
    if (!($2 in seen)) {
        seen[$2] = 1
        corners[++count] = $2
    }
    key = $2 SUBSEP $3
    if (!(key in low) || $5 < low[key]) low[key] = $5
    if (!(key in high) || $6 > high[key]) high[key] = $6
    if (!(key in skew) || $8 > skew[key]) skew[key] = $8
}

END {
    if (!count) {
        print "README row: no clock rows"
        exit 1
    }
    line = ""
    for (i = 1; i <= count; i++) {
        corner = corners[i]
        all = corner SUBSEP "all"
        registers = corner SUBSEP "registers"
        line = line sprintf("%s%s %.0f to %.0f ps, skew %.0f ps (registers %.0f ps)", i > 1 ? "; " : "", corner,
            low[all], high[all], skew[all], skew[registers])
    }
    print "README row: core_clk insertion and skew, flat, every mode | " line
}
