# Step runner for ci.sh and signoff.sh
# Set label and out before sourcing.

passed=0
failed=0
failures=()

# Run one step, keep its log, count the result
step() {
    local name=$1
    shift
    echo "$label: $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "$label: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$label: $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log"
    fi
}
