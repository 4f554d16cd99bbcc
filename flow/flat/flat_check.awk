# Flat timing table check

function number(value) {
    return value ~ /^-?[0-9]+(\.[0-9]+)?$/
}

function fail(message) {
    print "flat-timing: FAIL, " message
    bad++
}

function expect(key, section) {
    expected[key] = 1
    wanted[section]++
}

function clock_port(name, clocks,    count, list, item) {
    count = split(clocks, list, " ")
    for (item = 1; item <= count; item++)
        if (list[item] == name)
            return 1
    return 0
}

# Build every key the table must hold
BEGIN {
    header = "section,mode,instance,port,direction,check,corner,slack_ps,outside_ps,inside_ps,external_ps,budget_ps,startpoint,endpoint"
    means_header = "mode,corner,clock,scope,registers,mean_ps,reference_pin,reference_early_ps,reference_late_ps"
    mode_count = split(modes, mode_list, " ")
    session_count = split(sessions, session_list, " ")
    copy_count = split(instances, copy_list, " ")
    slice_count = split(slice_ports, slice_list, " ")
    top_count = split(top_ports, top_list, " ")
    split("in out inside", kind_list, " ")
    slice_used = 0
    top_used = 0
    for (item = 1; item <= slice_count; item++)
        if (!clock_port(substr(slice_list[item], 1, index(slice_list[item], ":") - 1), slice_clocks))
            slice_used++
    for (item = 1; item <= top_count; item++)
        if (!clock_port(substr(top_list[item], 1, index(top_list[item], ":") - 1), top_clocks))
            top_used++
    if (!slice_used) fail("no slice ports read from the netlist")
    if (!top_used) fail("no top ports read from the netlist")
    if (!mode_count || !session_count || !copy_count) fail("no modes, sessions or copies given")

    for (mode_index = 1; mode_index <= mode_count; mode_index++) {
        mode = mode_list[mode_index]
        for (session_index = 1; session_index <= session_count; session_index++) {
            split(session_list[session_index], pair, ":")
            corner = pair[1]
            check = pair[2]
            expect("design," mode ",*,*,*,setup," corner, "design")
            expect("design," mode ",*,*,*,hold," corner, "design")
            means_wanted[mode "," corner] = 1
            for (copy = 1; copy <= copy_count; copy++) {
                for (kind = 1; kind <= 3; kind++)
                    expect("instance," mode "," copy_list[copy] ",*," kind_list[kind] "," check "," corner, "instance")
                for (item = 1; item <= slice_count; item++) {
                    split(slice_list[item], port, ":")
                    if (!clock_port(port[1], slice_clocks))
                        expect("port," mode "," copy_list[copy] "," port[1] "," port[2] "," check "," corner, "port")
                }
            }
            for (item = 1; item <= top_count; item++) {
                split(top_list[item], port, ":")
                if (!clock_port(port[1], top_clocks))
                    expect("top," mode ",*," port[1] "," port[2] "," check "," corner, "top")
            }
        }
    }
}

# Means of each session
FILENAME != ARGV[1] {
    if (FNR == 1) {
        means_read = 1
        if ($0 != means_header) fail("the means file has the header " $0)
        next
    }
    if (NF != 9 || !number($5) || !number($6) || $5 + 0 < 1) { fail("unparsed means row " FNR ": " $0); next }
    if ($4 == "spine") {
        if ($7 == "" || !number($8) || !number($9)) { fail("no reference in means row " FNR ": " $0); next }
        spine[$1 "," $2 "," $3]++
    } else if ($4 != "all") {
        copy_mean[$1 "," $2 "," $3 "," $4]++
    }
    next
}

# Rows of the table
/^#/ { next }
!header_read {
    header_read = 1
    if ($0 != header) fail("the table has the header " $0)
    next
}
{
    if (NF != 14) { fail("row " FNR " has " NF " fields: " $0); next }
    key = $1 "," $2 "," $3 "," $4 "," $5 "," $6 "," $7
    if (!(key in expected)) { fail("unexpected row " FNR ": " $0); next }
    if (key in seen) { fail("second row for " key " in row " FNR); next }
    seen[key] = 1
    rows[$1]++
    if ($8 == "none") {
        if ($1 != "port" && $1 != "top") { fail("no slack in " $1 " row " FNR ": " $0); next }
        if ($9 $10 $11 $12 $13 $14 != "") { fail("figures in the row without a path " FNR ": " $0); next }
        untimed[$2]++
        next
    }
    if (!number($8)) { fail("no slack in row " FNR ": " $0); next }
    if ($13 == "" || $14 == "") { fail("no start or end in row " FNR ": " $0); next }
    if ($1 == "port") {
        if (!number($9) || !number($10) || !number($12) || (!number($11) && $11 != "na")) {
            fail("unparsed figures in row " FNR ": " $0)
            next
        }
        if ($11 == "na") {
            no_external[$2]++
            print "flat-timing: no external figure for " $2 " " $3 " " $4 " " $5 " " $6 ", " $13 " -> " $14
        } else {
            over = $6 == "setup" ? $11 - $12 : $12 - $11
            if (over > 0) {
                outside[$2]++
                print "flat-timing: OUTSIDE " $2 " " $3 " " $4 " " $5 " " $6 " by " over " ps (external " $11 \
                    ", budget " $12 ")"
            }
        }
    } else if ($9 $10 $11 $12 != "") {
        fail("figures in the " $1 " row " FNR ": " $0)
        next
    }
    slack = $8 + 0
    worst_key = $2 "," $1 "," $6
    if (!(worst_key in worst) || slack < worst[worst_key]) {
        worst[worst_key] = slack
        where[worst_key] = $3 " " $4 " " $5 " at " $7 ", " $13 " -> " $14
    }
    if (slack < 0) {
        negative++
        print "flat-timing: NEGATIVE " $2 " " $6 " " slack " ps at " $7 ", " $1 " " $3 " " $4 " " $5 ", " $13 " -> " $14
    }
}

END {
    if (!header_read) fail("the table is empty or missing")
    if (!means_read) fail("the means file is empty or missing")
    missing = 0
    for (key in expected)
        if (!(key in seen)) {
            if (++missing <= 10) print "flat-timing: missing row " key
        }
    if (missing) fail(missing " rows missing")
    for (mode_index = 1; mode_index <= mode_count; mode_index++)
        for (session_index = 1; session_index <= session_count; session_index++) {
            split(session_list[session_index], pair, ":")
            session = mode_list[mode_index] "," pair[1]
            split(top_clocks, clocks, " ")
            for (clock in clocks)
                if (spine[session "," clocks[clock]] != 1) fail("no spine mean of " clocks[clock] " for " session)
            for (copy = 1; copy <= copy_count; copy++)
                if (copy_mean[session ",clk," copy_list[copy]] != 1) fail("no mean of " copy_list[copy] " for " session)
        }
    split("design instance port top", sections, " ")
    for (item = 1; item <= 4; item++)
        printf "flat-timing: %d of %d %s rows\n", rows[sections[item]], wanted[sections[item]], sections[item]
    if (bad) exit 1
    for (mode_index = 1; mode_index <= mode_count; mode_index++) {
        mode = mode_list[mode_index]
        for (item = 1; item <= 4; item++)
            for (check_index = 1; check_index <= 2; check_index++) {
                check = check_index == 1 ? "setup" : "hold"
                worst_key = mode "," sections[item] "," check
                if (worst_key in worst)
                    printf "flat-timing: %s %-8s worst %-5s %8.1f ps, %s\n", mode, sections[item], check, \
                        worst[worst_key], where[worst_key]
            }
        printf "flat-timing: %s %d rows without a path, %d port rows without an external figure\n", mode, \
            untimed[mode], no_external[mode]
        printf "flat-timing: %s %d port rows outside the slice's budget on the top's side\n", mode, outside[mode]
        outside_all += outside[mode]
    }
    if (negative) print "flat-timing: " negative " negative slack figures"
    else print "flat-timing: every slack non-negative"
    if (negative && require == 1) { print "flat-timing: FAIL, negative slack with FLAT_REQUIRE_POSITIVE=1"; exit 1 }
    if (outside_all && require_budget == 1) {
        print "flat-timing: FAIL, " outside_all " port rows outside the budget with FLAT_REQUIRE_BUDGET=1"
        exit 1
    }
    print "flat-timing: PASS, every row present and parsed"
}
