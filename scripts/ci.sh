#!/usr/bin/env bash
set -u

# The steps of continuous integration run in three lanes side by side: the
# sign-off's source checks, the model and unit testbenches, and the flow
# with the checks of each of its databases. A check of a database calls make
# with that database marked old (-o), so that it never rebuilds a stage, nor
# rewrites a stamp that the flow's own call may be writing at that moment.

make_command=${MAKE:-make}
build=build/iolite_svd
change=build/iolite_svd_eco
log_dir=$build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
start_time=$SECONDS

# cores of each lane
# The sign-off runs at most five timing sessions at a time, and fifteen job
# slots were no faster than twelve (run ci-1). The source checks are over by
# the time the layout checks start, and the early run soon after. The
# routing check runs its windows one after another, in a run of its own.
sources_jobs=4
early_jobs=3
layout_jobs=12
routing_jobs=2
change_jobs=3

run_step() {
    local name=$1
    shift
    local began=$((SECONDS - start_time))
    local result=failed
    if $make_command --no-print-directory "$@" > "$log_dir/$name.log" 2>&1; then
        result=passed
    fi
    local ended=$((SECONDS - start_time))
    printf '%s\t%s\t%d\t%d\n' "$name" "$result" "$began" "$ended" > "$log_dir/$name.result"

    # one step's log at a time, whole
    {
        flock 9
        echo "== $name"
        cat "$log_dir/$name.log"
        if [ "$result" = failed ]; then
            echo "== $name failed"
        fi
    } 9> "$log_dir/print.lock"
}

# lanes
sources_lane() {
    run_step sources sources SIGNOFF_JOBS=$sources_jobs
}

tests_lane() {
    run_step model model
    run_step units-arithmetic units-arithmetic
    run_step units-update units-update
    run_step units-control units-control
}

# the change: its sources, model, update engine and the patched RTL's synthesis
# from the start, and its stage on the routed layout, the splice into
# release 2.1's netlist and the proofs once the flow has built them
change_lane() {
    run_step eco-sources eco-sources SIGNOFF_JOBS=$change_jobs
    run_step eco-model eco-model
    run_step eco-units eco-units
    run_step eco-rtl-synth eco-rtl-synth
}

flow_lane() {
    run_step place place
    run_step early -o $build/3_place.def early SIGNOFF_JOBS=$early_jobs &
    run_step check-floorplan -o $build/3_place.def check-floorplan &
    run_step check-power-sources -o $build/2_2_pdn.odb check-power-sources &
    run_step equiv -o $build/1_synth.v equiv &

    run_step eco eco

    run_step layout-checks -o $build/eco.def layout-checks SIGNOFF_JOBS=$layout_jobs &
    run_step routing-checks -o $build/eco.def routing-checks ROUTING_JOBS=$routing_jobs &
    run_step check-routed -o $build/eco.def check-routed &
    run_step equiv-last -o $build/eco.def equiv-last &
    run_step check-slvt-routed -o $build/eco.def check-slvt-routed &
    run_step check-spares-routed -o $build/eco.def check-spares-routed &
    run_step eco-change -o $build/11_eco.odb -o $build/eco.def -o $build/3_1_spares.tsv eco-change
    while [ ! -f "$log_dir/eco-rtl-synth.result" ]; do
        sleep 10
    done
    run_step eco-synth -o $build/1_synth.v -o $change/synth/synth.v eco-synth
    wait
    run_step eco-equiv -o $change/eco.v -o $change/1_synth.v -o $build/1_synth.v eco-equiv &
    run_step eco-equiv-synth -o $change/1_synth.v -o $build/1_synth.v -o $change/synth/synth.v eco-equiv-synth &
    run_step eco-spares -o $change/eco.def eco-spares &
    wait
}

sources_lane &
tests_lane &
change_lane &
flow_lane &
wait

# timeline and count
# A step that left no result counts as failed, and so does a result of a
# step that this list leaves out.
steps="sources model units-arithmetic units-update units-control place early check-floorplan
    check-power-sources equiv eco layout-checks routing-checks check-routed equiv-last check-slvt-routed
    check-spares-routed eco-sources eco-model eco-units eco-rtl-synth eco-change eco-synth eco-equiv eco-equiv-synth eco-spares"
passed=0
failed=0
for path in "$log_dir"/*.result; do
    [ -e "$path" ] || continue
    name=$(basename "$path" .result)
    case " $(echo $steps) " in
        *" $name "*) ;;
        *)
            echo "step $name ran but is not in the list of steps"
            failed=$((failed + 1))
            ;;
    esac
done
echo "== timeline (s from the start)"
printf '%-20s %-7s %6s %6s %6s\n' step result start end length
for step in $steps; do
    if [ -f "$log_dir/$step.result" ]; then
        IFS=$'\t' read -r name result began ended < "$log_dir/$step.result"
    else
        result=failed
        began=0
        ended=0
    fi
    printf '%-20s %-7s %6d %6d %6d\n' "$step" "$result" "$began" "$ended" $((ended - began))
    if [ "$result" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "whole run: $((SECONDS - start_time)) s"
echo "$passed passed, $failed failed" | tee "$build/ci_count.txt"
test "$failed" -eq 0
