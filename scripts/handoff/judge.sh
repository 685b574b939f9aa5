#!/bin/bash
# Top's views against flat timing

set -u
handoff=$1
compare=$2
top_views=${3:-$handoff/ebc_top/ebc_top_%s_%s.lib}
margin=${HANDOFF_MARGIN_NS:-0.10}
tree_margin=${HANDOFF_TREE_MARGIN_NS:-0.01}
corners="slow typ fast"
problems=$compare/problems.txt
: > $problems

# Check that every session printed its figures
for mode in func shift; do
    for kind in flat view; do
        for corner in $corners; do
            log=$compare/${kind}_${mode}_$corner.log
            if [ ! -s $log ] || ! grep -q '^RESULT' $log; then
                echo "no figures in $log" >> $problems
            fi
        done
    done
done

# Compare the inputs and outputs group by group
# With the derates, no group may read better than flat timing: no larger
# slack at any check, which is a smaller setup or hold constraint at an
# input, and at an output a smaller max delay or a larger min delay. Every
# group must also lie within the margin. Without the derates the view reads
# each input check worse than flat by the derates folded into it, so there an
# input fails only where it reads better than flat by more than the margin.
table=$compare/ports.txt
printf "%-6s %-5s %-5s %-13s %-4s %-6s %9s %9s %9s\n" corner mode derate group dir check flat_ns view_ns diff_ns > $table
awk '$1 == "RESULT" { print $3, $4, $5, $6, $7, $8, $2, $9 }' $compare/flat_*.log $compare/view_*.log |
    awk -v margin=$margin -v table=$table '
        { key = $1 " " $2 " " $3 " " $4 " " $5 " " $6; value[key, $7] = $8; keys[key] = 1 }
        END {
            for (key in keys) {
                split(key, part, " ")
                flat = value[key, "flat"]; view = value[key, "view"]
                if (flat == "" || view == "") { print "no figure for " key; continue }
                if (flat == "none" || view == "none") {
                    diff = (flat == view) ? "-" : "missing"
                    if (flat != view) print "a path on one side only: " key
                } else {
                    diff = sprintf("%+.4f", view - flat)
                    if (part[3] == "ocv" && view - flat > 0) {
                        print "reads better than flat timing with the derates: " key " flat " flat " view " view
                    }
                    if (part[3] == "ocv" && (view - flat > margin || flat - view > margin)) {
                        print "beyond the margin with the derates: " key " flat " flat " view " view
                    }
                    if (part[5] == "in" && part[3] == "none" && view - flat > margin) {
                        print "better than flat by more than the margin without the derates: " key " flat " flat " view " view
                    }
                }
                printf "%-6s %-5s %-5s %-13s %-4s %-6s %9s %9s %9s\n", part[1], part[2], part[3], part[4], part[5], part[6], flat, view, diff > table ".rows"
            }
        }' >> $problems
sort $table.rows >> $table && rm $table.rows
cat $table

# Read the clock tree arcs of a view's clock pin
# Each line gives the side, the timing sense, the transition at the sinks and
# the value.
tree_arcs() {
    awk -v pin="pin(\"$2\") {" '
        index($0, pin) { inside = 1; next }
        inside && /^    }/ { inside = 0 }
        !inside { next }
        /timing\(\) \{/ { sense = ""; type = "" }
        /timing_sense :/ { sense = $3; sub(/_unate;/, "", sense) }
        /timing_type :/ { type = $3; sub(/;/, "", type) }
        /cell_rise/ { transition = "rise" }
        /cell_fall/ { transition = "fall" }
        /values/ && type ~ /_clock_tree_path$/ {
            value = $0
            gsub(/.*values\("|"\);.*/, "", value)
            side = type
            sub(/_clock_tree_path/, "", side)
            print side, sense, transition, value
        }' "$1"
}

# Hold the top's clock tree arcs to flat insertion
# The arcs must span the rising edge's arrival at every flop and SRAM clock
# pin that core_clk reaches, as flat timing gives it. BIST mode is
# constrained as functional operation.
table=$compare/insertion.txt
printf "%-6s %-5s %-40s %8s %8s %8s %8s %8s\n" corner mode sinks clocked first_ns last_ns d_first d_last > $table
for corner in $corners; do
    for mode in func bist shift; do
        flat_mode=$([ $mode = shift ] && echo shift || echo func)
        log=$compare/flat_${flat_mode}_$corner.log
        [ $mode = bist ] || awk '$1 == "INSERTION" && $5 == "rise-rise" {
            printf "%-6s %-5s %-40s %8d %8.3f %8.3f %8s %8s\n", $2, $3, "flat " $4, $9, $11, $13, "-", "-" }' $log >> $table
        flat=$(awk '$1 == "INSERTION" && $4 == "all_sinks" && $5 == "rise-rise" { print $11, $13 }' $log)
        lib=$(printf "$top_views" $mode $corner)
        arcs=$(tree_arcs $lib core_clk)
        low=$(echo "$arcs" | awk '$1 == "min" && $2 == "positive" && $3 == "rise" { print $4 }')
        high=$(echo "$arcs" | awk '$1 == "max" && $2 == "positive" && $3 == "rise" { print $4 }')
        if [ -z "$flat" ]; then
            echo "no flat insertion in $log" >> $problems
            continue
        fi
        if [ -z "$low" ] || [ -z "$high" ]; then
            echo "$(basename $lib) has no rising clock tree arcs on core_clk" >> $problems
            continue
        fi
        read first last <<< "$flat"
        awk -v corner=$corner -v mode=$mode -v name="view $(basename $lib .lib) core_clk" -v low=$low -v high=$high \
            -v first=$first -v last=$last 'BEGIN {
                printf "%-6s %-5s %-40s %8s %8.3f %8.3f %+8.3f %+8.3f\n", corner, mode, name, "-", low, high, low - first, high - last }' >> $table
        awk -v name=$(basename $lib) -v low=$low -v high=$high -v first=$first -v last=$last -v margin=$tree_margin 'BEGIN {
            if (low > high) print name ": its minimum clock tree arc " low " is above its maximum " high
            if (low - first > margin || first - low > margin) print name ": minimum clock tree arc " low " against the earliest flat sink " first
            if (high - last > margin || last - high > margin) print name ": maximum clock tree arc " high " against the latest flat sink " last
        }' >> $problems
    done
    partition=$handoff/ebc_partition/ebc_partition_func_$corner.lib
    tree_arcs $partition clk | awk -v corner=$corner -v name="view $(basename $partition .lib) clk" '
        $2 == "positive" && $3 == "rise" { value[$1] = $4 }
        END { printf "%-6s %-5s %-40s %8s %8.3f %8.3f %8s %8s\n", corner, "func", name, "-", value["min"], value["max"], "-", "-" }' >> $table
done
cat $table

# Check that each bist view is its func view under another name
# BIST mode is constrained as functional operation, so the bist views are
# judged by the func comparison.
for corner in $corners; do
    for pattern in "$top_views" "${top_views%.lib}_min.lib"; do
        func=$(printf "$pattern" func $corner)
        bist=$(printf "$pattern" bist $corner)
        [ "$pattern" = "$top_views" ] || [ -e "$func" ] || [ -e "$bist" ] || continue
        if [ ! -s "$func" ] || [ ! -s "$bist" ]; then
            echo "missing $(basename "$func") or $(basename "$bist")" >> $problems
        elif ! cmp -s <(sed 1d "$func") <(sed 1d "$bist"); then
            echo "$(basename "$bist") differs from $(basename "$func") beyond its library name" >> $problems
        fi
    done
done

# Give the verdict
if [ -s $problems ]; then
    sed 's/^/judge: /' $problems
    echo "judge: FAIL $(wc -l < $problems) problems"
    exit 1
fi
echo "judge: PASS no port group reads better than flat timing with the derates, every one within $margin ns, clock tree arcs within $tree_margin ns of flat insertion"
