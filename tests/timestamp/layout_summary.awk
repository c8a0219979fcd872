# Figures of the timestamp runs on the layout's latencies, by corner
# Each log is named CORNER_..., and its last line is the simulator's exit code.

FNR == 1 {
    name = FILENAME
    sub(/.*\//, "", name)
    sub(/\.log$/, "", name)
    corner = name
    sub(/_.*/, "", corner)
    corner_of[name] = corner
    runs[corner]++
}

/^clock latencies:/            { latency[name] = $0 }
/^error window .* over the launch window$/ { low[name] = $3; high[name] = $5 }
/^capture reading:/            { capture[name] = $NF == "ns" ? $(NF - 1) : "" }
/^TS_EARLY [0-9]+: error window / {
    early = $2
    sub(/:/, "", early)
    earlies[early] = 1
    if (!((corner, early) in early_low) || $5 + 0 < early_low[corner, early] + 0)
        early_low[corner, early] = $5
    if (!((corner, early) in early_high) || $7 + 0 > early_high[corner, early] + 0)
        early_high[corner, early] = $7
}
/^worst case:/                 { worst_case[name] = $0 }
/^FIGURE timestamp_worst_error_ns / { figure[name] = $3 }
/^CHECK PASS timestamp$/       { passed[name] = 1 }
/^CHECK FAIL/ && !(name in first_fail) { first_fail[name] = $0 }
/^exit [0-9]+$/                { status[name] = $2 }

END {
    failures = 0
    for (name in corner_of) {
        corner = corner_of[name]
        if (status[name] != "0" || !(name in passed) || !(name in figure) || !(name in low)) {
            reason = (name in first_fail) ? first_fail[name] : "no verdict"
            printf "CHECK FAIL %s: %s\n", name, reason
            failures++
        }
        if (!(name in figure) || !(name in low))
            continue
        if (!(corner in worst) || figure[name] + 0 > worst[corner] + 0) {
            worst[corner] = figure[name]
            worst_run[corner] = name
        }
        if (!(corner in window_low) || low[name] + 0 < window_low[corner] + 0)
            window_low[corner] = low[name]
        if (!(corner in window_high) || high[name] + 0 > window_high[corner] + 0)
            window_high[corner] = high[name]
        if (name in capture && (!(corner in capture_worst) || capture[name] + 0 > capture_worst[corner] + 0))
            capture_worst[corner] = capture[name]
    }

    split(corners, order, " ")
    for (i = 1; i in order; i++) {
        corner = order[i]
        expected = (corner == "ideal") ? starts : 8 * starts
        if (runs[corner] != expected) {
            printf "CHECK FAIL %s: %d runs, not %d\n", corner, runs[corner], expected
            failures++
            continue
        }
        if (!(corner in worst))
            continue
        name = worst_run[corner]
        printf "%s: %d runs, error window %s to %s ns over the launch window, worst %s ns in %s\n", corner, runs[corner],
            window_low[corner], window_high[corner], worst[corner], name
        printf "    %s\n    %s\n", latency[name], worst_case[name]
        printf "    capture reading, for comparison: worst %s ns\n", capture_worst[corner]
        for (early = 0; early in earlies; early++) {
            bound = -early_low[corner, early] > early_high[corner, early] + 0 ? -early_low[corner, early] : early_high[corner, early]
            printf "    TS_EARLY %d: error window %s to %s ns, worst %.2f ns\n", early, early_low[corner, early],
                early_high[corner, early], bound
        }
        if (corner == "ideal")
            continue
        printf "FIGURE timestamp_layout_worst_error_ns_%s %s\n", corner, worst[corner]
        if (worst[corner] + 0 > limit + 0) {
            printf "CHECK FAIL %s: worst error %s ns is above %s ns\n", corner, worst[corner], limit
            failures++
        }
    }
    if (failures > 0) {
        printf "CHECK FAIL timestamp on the layout's clock latencies: %d failures\n", failures
        exit 1
    }
    print "CHECK PASS timestamp on the layout's clock latencies"
}
