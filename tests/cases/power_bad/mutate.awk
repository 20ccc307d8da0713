# The instance table without its leakage column
BEGIN { FS = OFS = "\t" }

NR == 1 {
    for (column = 1; column <= NF; column++)
        if ($column == "leakage_w")
            dropped = column
}

{
    line = $1
    for (column = 2; column <= NF; column++)
        if (column != dropped)
            line = line OFS $column
    print line
}
