#!/usr/bin/env bash
# Bump feed points: the committed copy that sign-off reads must equal the
# file that the floorplan writes from the layout's M9 straps.
# Usage: check_bumps.sh FLOORPLAN_FILE COMMITTED_FILE
set -u
generated=${1:?floorplan file}
committed=${2:?committed file}
for file in "$generated" "$committed"; do
    if [ ! -s "$file" ]; then
        echo "FAIL bumps: $file is missing or empty"
        exit 1
    fi
done
if ! cmp -s "$generated" "$committed"; then
    echo "FAIL bumps: $committed differs from $generated, which the floorplan wrote:"
    diff "$generated" "$committed" | head -n 10
    exit 1
fi
points=$(grep -c '\["M9",' "$committed")
if [ "$points" -eq 0 ]; then
    echo "FAIL bumps: no feed point read from $committed"
    exit 1
fi
echo "PASS bumps: $committed equals the floorplan's file ($points feed points)"
