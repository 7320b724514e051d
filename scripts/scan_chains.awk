FNR == 1 {
    list++
}

NF < 2 || $1 !~ /^[0-9]+$/ {
    printf "scan chains: %s line %d is not a chain\n", FILENAME, FNR > "/dev/stderr"
    failed = 1
    exit 1
}

{
    length_of[list, $1] = NF - 1
    if ($1 + 1 > count[list])
        count[list] = $1 + 1
}

END {
    if (failed)
        exit 1
    if (copies && list != 2 || !copies && list != 1) {
        print "scan chains: wrong number of chain lists" > "/dev/stderr"
        exit 1
    }
    for (l = 1; l <= list; l++)
        for (c = 0; c < count[l]; c++)
            if (!((l, c) in length_of)) {
                printf "scan chains: list %d has no chain %d\n", l, c > "/dev/stderr"
                exit 1
            }

    # with copies set, the partition's chains follow the top's own
    own = copies ? 2 : 1
    chains = count[own] + copies * count[1]
    if (chains != expected) {
        printf "scan chains: %d chains, the ports have %d\n", chains, expected > "/dev/stderr"
        exit 1
    }
    printf "package scan_chains;\n"
    printf "    localparam int CHAINS = %d;\n", chains
    printf "    localparam int LENGTH [CHAINS] = '{"
    for (c = 0; c < count[own]; c++)
        printf "%s%d", c ? ", " : "", length_of[own, c]
    for (p = 0; p < copies; p++)
        for (c = 0; c < count[1]; c++)
            printf ", %d", length_of[1, c]
    printf "};\nendpackage\n"
}
