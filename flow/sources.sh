#!/bin/sh
# Usage: flow/sources.sh GENERATED CONFIG
# The sign-off configuration must list exactly the feed points that
# flow/bumps.tcl wrote for the present grid.
generated=$1
config=$2
for file in "$generated" "$config"; do
    test -f "$file" || { echo "sources: missing $file"; exit 1; }
done

want=$(grep -E '^sources\.(VDD|VSS) = \[' "$generated" | sort)
have=$(grep -E '^sources\.(VDD|VSS) = \[' "$config" | sort)
if [ "$(printf '%s\n' "$want" | grep -c .)" -ne 2 ]; then
    echo "sources: $generated does not hold one line for each of VDD and VSS"
    exit 1
fi

if [ "$want" != "$have" ]; then
    echo "sources: the feed points in $config differ from $generated"
    exit 1
fi
echo "sources: $config lists the $(printf '%s\n' "$want" | grep -o '\["M9"' | wc -l) feed points of $generated"
