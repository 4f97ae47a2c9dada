#!/usr/bin/env bash
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=$model_dir/../build/model
mkdir -p "$build_dir"

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found (install rumur with apt)"
        exit 1
    fi
done

# Both domains may reset in every state, so the link model looks for stuttering, while a
# finished swap stays idle in the ordering model and only a stuck state there is a deadlock.
declare -A deadlock_mode=([link]=stuttering [ordering]=stuck)

failed=0
for model in link ordering; do
    rumur --threads 4 --deadlock-detection "${deadlock_mode[$model]}" \
        --output "$build_dir/$model.c" "$model_dir/murphi/$model.m"
    cc -O2 -mcx16 -pthread -o "$build_dir/$model" "$build_dir/$model.c"

    status=0
    start=$SECONDS
    timeout 300 "$build_dir/$model" > "$build_dir/$model.log" 2>&1 || status=$?
    elapsed=$((SECONDS - start))

    states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build_dir/$model.log" | tail -n 1 | awk '{print $1}')
    if [ "$status" -eq 124 ]; then
        verdict="FAIL (past 5 minutes)"
    elif [ "$status" -ne 0 ]; then
        verdict="FAIL ($(grep -A 2 'error trace for' "$build_dir/$model.log" | sed -n 3p | sed 's/^[[:space:]]*//'))"
    elif ! grep -q 'No error found' "$build_dir/$model.log" || [ -z "$states" ]; then
        verdict="FAIL (no verdict in the log)"
    else
        verdict="PASS"
    fi
    case $verdict in
        PASS) ;;
        *) failed=1 ;;
    esac
    printf '%-9s states %-10s time %4ss  %s\n' "$model" "${states:-none}" "$elapsed" "$verdict"
done

exit "$failed"
