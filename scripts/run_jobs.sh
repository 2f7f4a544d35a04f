#!/usr/bin/env bash
# Runs a level's own scripts side by side. Each line of standard input is one job: a name, then a shell
# command. A job's output goes to LOGDIR/NAME.log and is printed, in the order of the lines, once every job has
# ended. The names of the jobs that failed are listed; the exit is 1 if any failed, if no job was read or if
# two jobs share a name.
# Usage: run_jobs.sh LOGDIR LABEL < jobs
set -uo pipefail
if [ $# -ne 2 ]; then
    echo "usage: run_jobs.sh LOGDIR LABEL < jobs" >&2
    exit 2
fi
logdir=$1
label=$2
mkdir -p "$logdir"
# Every line is read and checked before any job starts, so a bad list starts nothing.
names=()
commands=()
while read -r name command; do
    [ -z "$name" ] && continue
    for seen in "${names[@]}"; do
        if [ "$seen" = "$name" ]; then
            echo "$label: two jobs named $name"
            exit 1
        fi
    done
    if [ -z "$command" ]; then
        echo "$label: job $name has no command"
        exit 1
    fi
    names+=("$name")
    commands+=("$command")
done
if [ ${#names[@]} -eq 0 ]; then
    echo "$label: no jobs read"
    exit 1
fi
pids=()
for i in "${!names[@]}"; do
    bash -o pipefail -c "${commands[$i]}" > "$logdir/${names[$i]}.log" 2>&1 < /dev/null &
    pids+=($!)
done
failed=""
for i in "${!names[@]}"; do
    if wait "${pids[$i]}"; then status=pass; else status=FAIL; failed="$failed ${names[$i]}"; fi
    echo "---- $label: ${names[$i]} ($status)"
    cat "$logdir/${names[$i]}.log"
done
if [ -n "$failed" ]; then
    echo "$label: FAIL:$failed"
    exit 1
fi
echo "$label: PASS"
