#!/usr/bin/env bash
# Project checks of a finished layout
#
# Usage: scripts/project_checks.sh OUT_DIR NAME=COMMAND ...
# Runs each command, keeps its log, and compares the outcome with the rows of signoff/pending
# that have no colon in their key. A check that fails without a row, or a row whose check
# passes, makes the script fail.

set -u

out_dir=$1
shift
mkdir -p "$out_dir"
pending_file=signoff/pending
summary="$out_dir/summary.txt"
: > "$summary"

# Read the project's own pending rows
declare -A pending
if [ -f "$pending_file" ]; then
    while read -r key reason; do
        case "$key" in
            ''|'#'*|*:*) continue ;;
        esac
        pending[$key]=$reason
    done < "$pending_file"
fi

# Run each check
status=0
for entry in "$@"; do
    name=${entry%%=*}
    command=${entry#*=}
    log="$out_dir/$name.log"
    echo "project_checks: running $name"
    bash -c "$command" > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ]; then
        result=PASS
    else
        result=FAIL
    fi
    if [ $result = FAIL ] && [ -n "${pending[$name]+set}" ]; then
        verdict="FAIL (pending: ${pending[$name]})"
    elif [ $result = FAIL ]; then
        verdict="FAIL, not pending"
        status=1
    elif [ -n "${pending[$name]+set}" ]; then
        verdict="PASS, but signoff/pending still lists it"
        status=1
    else
        verdict=PASS
    fi
    printf '%-22s %s, log %s\n' "$name" "$verdict" "$log" | tee -a "$summary"
    grep -E 'FAIL' "$log" | head -n 5 | sed 's/^/    /' | tee -a "$summary"
done

# Flag rows that name no check
for key in "${!pending[@]}"; do
    known=0
    for entry in "$@"; do
        if [ "${entry%%=*}" = "$key" ]; then
            known=1
        fi
    done
    if [ $known -eq 0 ]; then
        echo "project_checks: signoff/pending names $key, which is no check" | tee -a "$summary"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "project_checks: PASS" | tee -a "$summary"
else
    echo "project_checks: FAIL" | tee -a "$summary"
fi
exit $status
