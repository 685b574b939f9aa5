# Steps of a closing run, sourced by its script
# Each step's start, end, wall time and exit status go to $steps_dir/steps.txt,
# its output to a log beside it.

steps_init() {
    steps_dir=$1
    mkdir -p "$steps_dir"
    steps=$steps_dir/steps.txt
    printf "%-28s %-9s %-9s %8s %s\n" step start end wall_s status > "$steps"
    echo "=== $(basename "$steps_dir"): started $(date '+%F %T') at $(git rev-parse --short=12 HEAD 2> /dev/null)"
}

# Run one step with its log, and record its times
step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "=== $name started $(date +%T)"
    "$@" > "$steps_dir/$name.log" 2>&1
    local status=$?
    local end
    end=$(date +%s)
    printf "%-28s %-9s %-9s %8d %s\n" "$name" "$(date -d @"$start" +%T)" "$(date -d @"$end" +%T)" \
        $((end - start)) "$status" >> "$steps"
    echo "=== $name ended with status $status after $((end - start)) s"
    tail -3 "$steps_dir/$name.log" | sed 's/^/    /'
    return $status
}

# Print the table and the count, and fail if any step failed
steps_summary() {
    cat "$steps"
    local failures
    failures=$(awk 'NR > 1 && $5 != 0 { printf " %s", $1 }' "$steps")
    [ -z "$failures" ] || echo "$(basename "$steps_dir"): failed steps:$failures"
    echo "$(basename "$steps_dir"): $(awk 'NR > 1 && $5 == 0' "$steps" | wc -l) passed," \
        "$(awk 'NR > 1 && $5 != 0' "$steps" | wc -l) failed, ended $(date '+%F %T')"
    [ -z "$failures" ]
}
