# Bad-input cases: sourced by the runners in tests/cases, which set work (the log folder) and
# failed (the count of failed cases).
#
# reject NAME EXPECTED COMMAND...: run the command with its output in $work/NAME.log; the case
# passes when the command fails and the log holds every line of EXPECTED.
reject() {
    local name=$1
    local expected=$2
    shift 2
    echo "case $name: running"
    if "$@" > "$work/$name.log" 2>&1; then
        echo "case $name: FAILED, the check passed a bad input"
        failed=$((failed + 1))
        return
    fi
    while IFS= read -r line; do
        if ! grep -qF -- "$line" "$work/$name.log"; then
            echo "case $name: FAILED, no line '$line' in $work/$name.log"
            failed=$((failed + 1))
            return
        fi
    done <<< "$expected"
    echo "case $name: rejected as expected"
    grep -E '^FAIL' "$work/$name.log" | sort -u | sed 's/^/    /'
}
