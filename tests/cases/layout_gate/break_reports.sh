#!/usr/bin/env bash
# Builds two broken copies of a routed layout's reports, one with a router
# DRC marker and one with negative setup slack, in OUT/marker and OUT/slack.
set -eu
pnr=$1
out=$2
for case in marker slack; do
    mkdir -p "$out/$case"
    cp "$pnr/6_eco.drc.rpt" "$pnr/final.rpt" "$pnr/5_grt.rpt" "$out/$case/"
done
printf 'violation type: Short\n  srcs: net1 net2\n  bbox = ( 10, 10 ) - ( 10.1, 10.1 ) on Layer M3\n' \
    > "$out/marker/6_eco.drc.rpt"
sed -i 's/^worst setup slack .*/worst setup slack      -12.5 ps/' "$out/slack/final.rpt"
