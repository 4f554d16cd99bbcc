# Count path ends by startpoint from a report_checks listing
/^Startpoint:/ { start = $2 }
/^Endpoint:/ { end = $2 }
/slack \((VIOLATED|MET)\)/ {
    ends++
    slack = $1 + 0
    if (ends == 1 || slack < worst) worst = slack
    if (slack < 0) failing++
    group = start
    sub(/\[[0-9]+\]/, "[*]", group)
    sub(/\$_.*/, "", group)
    count[group]++
    if (!(group in least) || slack < least[group]) least[group] = slack
}
END {
    printf "path summary: %d ends listed, %d below 0 ps, worst %.1f ps\n", ends, failing, worst
    for (group in count) printf "path summary: %6d ends from %s, worst %.1f ps\n", count[group], group, least[group] | "sort -k3,3nr"
}
