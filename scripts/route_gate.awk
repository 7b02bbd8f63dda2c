# ==============================================================================
# route_gate.awk : routed slack and router violations from the ECO log
# ==============================================================================
# Usage: awk -v pending=signoff/pending -v level=tile [-v noc=KEY] -f scripts/route_gate.awk build/tile/5_3_eco.log
#
# A level with reserved NoC tracks repairs on parasitics whose couplings to
# the NoC are scaled by a Miller factor. A miss at such a corner passes only
# where the pending row of the key given as noc lists that miss, as
# "FIGURE ps SS setup on START -> END" or "FIGURE ps FF hold on START -> END",
# and the log's worst path of that check has the same ends and a slack no
# worse than FIGURE.

# Miller factor of each corner's last parasitics
/^eco [0-9]+: (slow|fast) parasitics with [0-9]+ NoC stand-ins at Miller factor/ {
    sub(":", "", $2)
    miller[$3] = $NF
}

# Last slack line of each corner
/^eco [0-9]+ (slow|fast) +setup/ {
    setup[$3] = $5
    hold[$3]  = $9
}

# Last worst path of each corner and check
/^eco [0-9]+ (slow|fast) +worst (setup|hold) / {
    key = $3 " " $5
    start[key] = $8
    finish[key] = $10
    gsub(/\\/, "", start[key])
    gsub(/\\/, "", finish[key])
}

/^eco: [0-9]+ rounds, [0-9]+ routing violations/ {
    violations = $4
    seen_violations = 1
}

# The listed miss of one check, or an empty string
function listed_miss(row, corner_name, check,    rest, entry) {
    rest = row
    while (match(rest, /-?[0-9]+(\.[0-9]+)? ps (SS setup|FF hold) on [^ ]+ -> [^ ,;)]+/)) {
        entry = substr(rest, RSTART, RLENGTH)
        rest = substr(rest, RSTART + RLENGTH)
        if (index(entry, corner_name " " check) > 0) {
            return entry
        }
    }
    return ""
}

function check_miss(corner, check, slack,    corner_name, entry, parts, key, count) {
    corner_name = (corner == "slow") ? "SS" : "FF"
    key = corner " " check
    entry = listed_miss(noc_row, corner_name, check)
    if (entry == "") {
        print "route gate: " check " miss at " corner " that the " noc " row does not list"
        return 1
    }
    count = split(entry, parts, " ")
    gsub(/\\/, "", parts[6])
    gsub(/\\/, "", parts[8])
    if (slack < parts[1] - 0.05) {
        printf "route gate: %s %.1f ps at %s is worse than the listed %s ps\n", check, slack, corner, parts[1]
        return 1
    }
    if (!(key in finish) || index(start[key], parts[6]) != 1 || index(finish[key], parts[8]) != 1) {
        print "route gate: " check " miss at " corner " on " start[key] " -> " finish[key] \
            ", the " noc " row lists " parts[6] " -> " parts[8]
        return 1
    }
    print "route gate: " check " miss at " corner " is the listed one: " entry
    return 0
}

END {
    listed = 0
    noc_row = ""
    while ((getline line < pending) > 0) {
        if (line ~ ("^" level ":slack")) {
            listed = 1
        }
        if (noc != "" && line ~ ("^" noc "[ \t]")) {
            noc_row = line
        }
    }

    failed = 0
    if (!seen_violations) {
        print "route gate: no router violation count in the log"
        failed = 1
    } else if (violations > 0) {
        print "route gate: " violations " router violations"
        failed = 1
    }
    if (!("slow" in setup) || !("fast" in hold)) {
        print "route gate: slack lines of the slow or fast corner missing"
        failed = 1
    }
    for (corner in setup) {
        scaled = (corner in miller) && miller[corner] != 1
        printf "route gate: %-4s setup %7.1f ps  hold %7.1f ps%s\n", corner, setup[corner], hold[corner], \
            scaled ? "  (NoC couplings at Miller factor " miller[corner] ")" : ""
        if (listed) {
            continue
        }
        if (setup[corner] < 0) {
            if (scaled) {
                failed += check_miss(corner, "setup", setup[corner])
            } else {
                print "route gate: negative setup slack at " corner " that signoff/pending does not list"
                failed = 1
            }
        }
        if (hold[corner] < 0) {
            if (scaled) {
                failed += check_miss(corner, "hold", hold[corner])
            } else {
                print "route gate: negative hold slack at " corner " that signoff/pending does not list"
                failed = 1
            }
        }
    }
    exit (failed > 0)
}
