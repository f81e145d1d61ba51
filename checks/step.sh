#!/bin/sh
# Runs one step of the full sign-off and appends a line to a table of steps:
#   step  start (UTC)  wall seconds  peak resident memory of its largest process (MB)  exit code
# Usage: checks/step.sh TABLE NAME COMMAND...
# The command's own exit code is returned, so the caller sees the step fail.
set -u
table=$1; name=$2; shift 2
mkdir -p "$(dirname "$table")"
[ -e "$table" ] || printf 'step\tstart\twall_s\tpeak_MB\texit\n' > "$table"
start=$(date -u +%H:%M:%S)
tmp=$(mktemp)
/usr/bin/time -f '%e %M' -o "$tmp" "$@"
rc=$?
set -- $(tail -n 1 "$tmp")
wall=${1:-?}; rss=${2:-0}
case $rss in *[!0-9]*|"") rss=0 ;; esac
rm -f "$tmp"
printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$start" "$wall" "$((rss / 1024))" "$rc" >> "$table"
exit $rc
