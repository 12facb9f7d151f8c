# Chains of scan runs from several seeds, read from their logs: each chain of
# WHOLE must pass in every run, each chain of BROKEN must fail in one run at
# least, and every run must have read all eight chains and ended with its count
/^chain [0-9]+ phase/ {
    seen[FILENAME]++
    if ($0 !~ /: PASS /) {
        failed[$2]++
    }
}
/^[0-9]+ passed, [0-9]+ failed/ {
    closed[FILENAME] = 1
}
END {
    problems = 0
    for (i = 1; i < ARGC; i++) {
        if (seen[ARGV[i]] != 8 || !closed[ARGV[i]]) {
            printf "CHECK FAIL: %s read %d of 8 chains%s\n", ARGV[i], seen[ARGV[i]], closed[ARGV[i]] ? "" : " and has no count line"
            problems++
        }
    }
    count = split(whole, keep, " ")
    for (i = 1; i <= count; i++) {
        if (failed[keep[i]]) {
            printf "CHECK FAIL: chain %s broke in %d of %d runs, where no register of it takes the extra edges\n", keep[i], failed[keep[i]], ARGC - 1
            problems++
        }
    }
    count = split(broken, lose, " ")
    summary = ""
    for (i = 1; i <= count; i++) {
        if (!failed[lose[i]]) {
            printf "CHECK FAIL: chain %s broke in none of %d runs\n", lose[i], ARGC - 1
            problems++
        }
        summary = summary sprintf("%s chain %s in %d", i > 1 ? "," : "", lose[i], failed[lose[i]])
    }
    if (problems) {
        exit 1
    }
    printf "scan: %d seeded runs; broken:%s; whole in every run: %s\n", ARGC - 1, summary, whole
}
