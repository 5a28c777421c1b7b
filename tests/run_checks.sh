#!/usr/bin/env bash
# ==============================================================================
#  run_checks.sh                     Runs a list of checks to the end
# ==============================================================================
# tests/run_checks.sh [--logs DIR] [MAKE_OPTION ...] [NAME=VALUE ...] CHECK ...
#
# Each CHECK is a make target, run in a make call of its own with its output
# in DIR/TARGET.log. An argument that holds a target and then settings
# ("layout-facts LAYOUT_GDS=") gives that check its own settings, one word
# each. Options and NAME=VALUE arguments go to every check.
set -uo pipefail
cd "$(dirname "$0")/.."

# Arguments
make_command=${MAKE:-make}
log_dir=build/checks/logs
options=()
settings=()
checks=()
while [ $# -gt 0 ]; do
    case $1 in
        --logs)   log_dir=$2; shift ;;
        --logs=*) log_dir=${1#--logs=} ;;
        -*)       options+=("$1") ;;
        *)
            if [[ $1 =~ ^[A-Za-z_][A-Za-z0-9_]*= ]]; then
                settings+=("$1")
            else
                checks+=("$1")
            fi
            ;;
    esac
    shift
done
if [ ${#checks[@]} -eq 0 ]; then
    echo "run_checks: no check given"
    exit 1
fi
mkdir -p "$log_dir" || exit 1

# A stopped run must not go on to the next check.
trap 'echo "run_checks: stopped"; exit 130' INT TERM

# Checks
names=()
results=()
times=()
logs=()
failed=()
for check in "${checks[@]}"; do
    read -r -a words <<< "$check"
    target=${words[0]}

    # A target listed twice gets a second log.
    name=$target
    count=1
    while [[ " ${names[*]} " == *" $name "* ]]; do
        count=$((count + 1))
        name=$target-$count
    done
    log=$log_dir/$name.log

    command=("$make_command" --no-print-directory "$target" "${options[@]}" "${settings[@]}" "${words[@]:1}")
    echo "run   $name"
    started=$SECONDS
    {
        printf '%q ' "${command[@]}"
        echo
        "${command[@]}" < /dev/null
    } > "$log" 2>&1
    status=$?
    elapsed=$((SECONDS - started))

    if [ $status -eq 0 ]; then
        result=PASS
    else
        result=FAIL
        failed+=("$name")
    fi
    echo "$result  $name  ($elapsed s)"
    if [ $status -ne 0 ]; then
        tail -n 5 "$log" | sed 's/^/      /'
    fi
    names+=("$name")
    results+=("$result")
    times+=("$elapsed")
    logs+=("$log")
done

# Summary
rule=$(printf '%78s' '' | tr ' ' '-')
echo "$rule"
printf '%-24s %-6s %8s  %s\n' check result seconds log
echo "$rule"
for index in "${!names[@]}"; do
    printf '%-24s %-6s %8d  %s\n' "${names[$index]}" "${results[$index]}" "${times[$index]}" "${logs[$index]}"
done
echo "$rule"
echo "${#names[@]} checks, $((${#names[@]} - ${#failed[@]})) passed, ${#failed[@]} failed"
if [ ${#failed[@]} -eq 0 ]; then
    echo "failed: none"
    exit 0
fi
echo "failed: ${failed[*]}"
exit 1
