# ==============================================================================
# route_gate.awk : routed slack and router violations from the ECO log
# ==============================================================================
# Usage: awk -v pending=signoff/pending -v level=tile [-v noc=KEY] -f scripts/route_gate.awk build/tile/5_3_eco.log
#
# A level with reserved NoC tracks repairs on parasitics whose couplings to
# the NoC are scaled by a Miller factor. A miss at such a corner is a miss of
# the NoC coupling bound, and passes the gate only if signoff/pending lists
# the key given as noc.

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

/^eco: [0-9]+ rounds, [0-9]+ routing violations/ {
    violations = $4
    seen_violations = 1
}

END {
    listed = 0
    noc_listed = 0
    while ((getline line < pending) > 0) {
        if (line ~ ("^" level ":slack")) {
            listed = 1
        }
        if (noc != "" && line ~ ("^" noc "[ \t]")) {
            noc_listed = 1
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
        if ((setup[corner] < 0 || hold[corner] < 0) && !listed && !(scaled && noc_listed)) {
            print "route gate: negative slack at " corner " that signoff/pending does not list"
            failed = 1
        }
    }
    exit failed
}
