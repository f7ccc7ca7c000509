#!/bin/bash
# Hand-off constraints check
# Usage: tests/check_handoff_sdc.sh [--read-only] [--estimate] SDC...
# Each SDC must be named zunyite_imd.<mode>.<corner>.sdc unless it is only read. --estimate times
# with placement estimates in place of the SPEF that make views leaves, for a database before
# routing. BUILD_DIR, VIEW_DIR, ODB, JOBS (sessions at a time) and THREADS (per session) override
# the defaults below.
set -u
cd "$(dirname "$0")/.."

read_only=0
estimate=0
while [ $# -gt 0 ]; do
    case $1 in
        --read-only) read_only=1; shift ;;
        --estimate) estimate=1; shift ;;
        -*) echo "check_handoff_sdc: FAIL, unknown option $1"; exit 1 ;;
        *) break ;;
    esac
done
[ $# -gt 0 ] || { echo "check_handoff_sdc: FAIL, no SDC given"; exit 1; }

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD_DIR:-build/zunyite_imd}
views=${VIEW_DIR:-$build/views}
odb=${ODB:-$build/final.odb}
jobs=${JOBS:-4}
threads=${THREADS:-2}
scratch=$build/check_handoff_sdc
tolerance=0.0005
failures=0

fail() {
    echo "check_handoff_sdc: FAIL, $*"
    failures=$((failures + 1))
}

# Check the tool and the inputs
command -v openroad > /dev/null || { echo "check_handoff_sdc: FAIL, openroad is not on the path"; exit 1; }
openroad="openroad -no_init -no_splash -exit -threads $threads"
for needed in "$odb" "$@"; do
    [ -r "$needed" ] || { echo "check_handoff_sdc: FAIL, $needed is missing"; exit 1; }
done
mkdir -p "$scratch" || exit 1
rm -f "$scratch"/read_*.log "$scratch"/time_*.log

# Write the session scripts
cat > "$scratch/libraries.tcl" <<'END'
source flow/zunyite_imd/setup.tcl
set corners $::env(CORNERS)
foreach corner $corners {
    set libraries($corner) [list $cell_lib($corner)]
    foreach master $sram_masters {
        lappend libraries($corner) $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    foreach library $libraries($corner) {
        if {![file readable $library]} {
            puts "check_handoff_sdc: $library is missing"
            exit 1
        }
    }
}
END

cat > "$scratch/read.tcl" <<'END'
source $::env(SCRATCH)/libraries.tcl
read_db $::env(ODB)
foreach library $libraries($corners) { read_liberty $library }

# Guard the commands that reach outside the SDC
# read_sdc is a Tcl proc that calls file, open and sta::include_file itself, so those commands stay
# open to the procs loaded before the SDC and are refused to the SDC's own statements and procs.
# read_sdc passes once, for the check, and sta::include_file once, for the file it reads.
namespace eval ::guard {
    variable known {}
    variable reading 0
    variable including 0
}

proc ::guard::procs {namespace} {
    set found [info procs ${namespace}::*]
    foreach child [namespace children $namespace] { lappend found {*}[procs $child] }
    return $found
}

proc ::guard::call {policy name original arguments} {
    variable known
    variable reading
    variable including
    set frame [info frame [expr {[info frame] - 2}]]
    set caller ""
    if {[dict get $frame type] eq "proc" && [dict exists $frame proc]} {
        set caller [string trimleft [dict get $frame proc] :]
    }
    switch $policy {
        library {
            set pass [expr {$caller ne "" && [dict exists $known $caller]
                && [dict get $known $caller] eq [info body ::$caller]}]
        }
        once { set pass [expr {!$reading}]; set reading 1 }
        include { set pass [expr {!$including}]; set including 1 }
        default { set pass 0 }
    }
    if {!$pass} {
        error "the SDC calls '[string trimleft $name :]', which a hand-off SDC must not use"
    }
    # OpenSTA reads the commands on the frame stack as lists, so this line must be one
    uplevel 2 [linsert $arguments 0 $original]
}

set guarded {}
foreach name {source open exec load glob file cd package} { lappend guarded ::$name library }
foreach name [lsort -unique [concat [info commands ::read_*] [info commands ::sta::read_*] \
        [info commands ::ord::read_*]]] {
    lappend guarded $name [expr {[string match *::read_sdc $name] ? "once" : "never"}]
}
lappend guarded ::include never ::sta::include never ::sta::include_file include

# Rename each command and put a guard in its place
foreach name [::guard::procs ::] { dict set ::guard::known [string trimleft $name :] [info body $name] }
foreach {name policy} $guarded {
    if {[info commands $name] eq ""} continue
    rename $name ${name}_unguarded
    proc $name args "::guard::call [list $policy $name ${name}_unguarded] \$args"
    set renamed [string trimleft ${name}_unguarded :]
    if {[info procs ::$renamed] ne ""} { dict set ::guard::known $renamed [info body ::$renamed] }
}

# Read the SDC
puts "check_handoff_sdc: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
    puts "check_handoff_sdc: read failed: $message"
    exit 1
}
puts "check_handoff_sdc: read done"
END

cat > "$scratch/time.tcl" <<'END'
source $::env(SCRATCH)/libraries.tcl
read_db $::env(ODB)
define_corners {*}$corners
foreach corner $corners {
    foreach library $libraries($corner) { read_liberty -corner $corner $library }
}

# Load the wires before the constraints, since at_mean_arrival measures clock latencies
if {[llength $::env(SPEFS)]} {
    foreach {corner spef} $::env(SPEFS) { read_spef -corner $corner $spef }
} else {
    source flow/lib/views.tcl
    set scales $capacitance_scale
    set capacitance_scale {}
    foreach corner $corners {
        lappend capacitance_scale $corner [expr {[dict exists $scales $corner] ? [dict get $scales $corner] : 1.0}]
    }
    set_wire_estimates
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach name [array names ::clock_arrival::chosen] {
    puts "check_handoff_sdc: at_mean_arrival chose [join [split $name ,] { at }]"
}

# Report the worst slack in ns at each corner, overall and on the paths that the port budgets set
proc worst_slack {corner delay args} {
    set worst ""
    foreach end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : [format %.6f $worst]}]
}
foreach corner $corners {
    foreach {check delay ends} [list \
            setup max {} hold min {} \
            input_setup max [list -from [all_inputs -no_clocks]] \
            input_hold min [list -from [all_inputs -no_clocks]] \
            output_setup max [list -to [all_outputs]] \
            output_hold min [list -to [all_outputs]]] {
        puts "check_handoff_sdc: slack $corner $check [worst_slack $corner $delay {*}$ends]"
    }
}
END

# Run one session into its log
session() {
    local script=$1 log=$2
    shift 2
    env SCRATCH="$scratch" ODB="$odb" "$@" $openroad "$scratch/$script" > "$log" 2>&1
}

# Read each SDC on its own
# A text scan for commands that load files or run programs, then a read in a session where those
# commands and every read_* other than the check's own read_sdc refuse calls from the SDC.
echo "check_handoff_sdc: stand-alone read of $# file(s) on $odb"
index=0
for sdc in "$@"; do
    index=$((index + 1))
    name=$index.$(basename "$sdc" .sdc)
    found=$(grep -nE '(^|;|\[)[[:space:]]*(source|include|read_[A-Za-z0-9_]*|open|exec|glob|file|load|package|cd)([[:space:]]|;|\]|$)' "$sdc" \
        | grep -vE '^[0-9]+:[[:space:]]*#')
    if [ -n "$found" ]; then
        fail "$sdc: text scan found commands that reach outside the file:"
        echo "$found" | cut -c1-160 | sed 's/^/    /'
    else
        echo "check_handoff_sdc: $sdc: text scan clean"
    fi

    log=$scratch/read_$name.log
    session read.tcl "$log" CORNERS=slow SDC="$sdc"
    status=$?
    warnings=$(sed -n '/^check_handoff_sdc: reading/,$p' "$log" | grep -E 'WARNING|ERROR|Error|not found')
    if [ $status -ne 0 ] || ! grep -q '^check_handoff_sdc: read done' "$log"; then
        fail "$sdc: stand-alone read failed (exit $status, see $log)"
        grep -m3 -E '^check_handoff_sdc: (read failed|.* is missing)|Error' "$log" | cut -c1-200 | sed 's/^/    /'
    elif [ -n "$warnings" ]; then
        fail "$sdc: stand-alone read gave warnings (see $log)"
        echo "$warnings" | head -5 | cut -c1-200 | sed 's/^/    /'
    else
        echo "check_handoff_sdc: $sdc: stand-alone read clean"
    fi
done

if [ $read_only -eq 1 ]; then
    if [ $failures -ne 0 ]; then
        echo "check_handoff_sdc: FAIL ($failures)"
        exit 1
    fi
    echo "check_handoff_sdc: PASS (read only)"
    exit 0
fi

# Time each file at its mode and corner with the project SDC and with the written one
# Each session loads one corner, as sign-off does, so the project SDC picks its reference pins for
# that corner alone.
runs=()
for sdc in "$@"; do
    read -r mode corner <<< "$(basename "$sdc" | sed -nE 's/^zunyite_imd\.([a-z]+)\.(slow|typ|fast)\.sdc$/\1 \2/p')"
    project=flow/constraints/zunyite_imd.$mode.sdc
    if [ -z "$mode" ] || [ ! -r "$project" ]; then
        fail "$sdc: no project SDC for its mode and corner (name it zunyite_imd.<mode>.<corner>.sdc)"
        continue
    fi
    spef=""
    if [ $estimate -eq 0 ]; then
        if [ "$corner" = typ ]; then spef=$views/zunyite_imd.spef; else spef=$build/views_$corner.$corner.spef; fi
        [ -r "$spef" ] || { echo "check_handoff_sdc: FAIL, $spef is missing, run make views first"; exit 1; }
    fi
    runs+=("$mode $corner $project $sdc $spef")
done
[ ${#runs[@]} -gt 0 ] || { echo "check_handoff_sdc: FAIL ($failures), nothing to time"; exit 1; }

wires=$([ $estimate -eq 1 ] && echo "placement estimates" || echo "extracted SPEF")
echo "check_handoff_sdc: timing ${#runs[@]} mode and corner set(s) on $wires," \
    "$jobs session(s) at a time with $threads thread(s) each"
for run in "${runs[@]}"; do
    read -r mode corner project sdc spef <<< "$run"
    for side in project written; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
        constraints=$([ $side = project ] && echo "$project" || echo "$sdc")
        echo "check_handoff_sdc: timing $mode at $corner with $constraints"
        session time.tcl "$scratch/time_${mode}_${corner}_$side.log" CORNERS="$corner" \
            SPEFS="${spef:+$corner $spef}" SDC="$constraints" &
    done
done
wait

# Compare the slacks
# input_* and output_* are the worst paths from the inputs and to the outputs, which the reference
# pins time.
checks="setup hold input_setup input_hold output_setup output_hold"
for run in "${runs[@]}"; do
    read -r mode corner project sdc spef <<< "$run"
    for side in project written; do
        log=$scratch/time_${mode}_${corner}_$side.log
        grep -h '^check_handoff_sdc: at_mean_arrival chose' "$log" 2> /dev/null \
            | sed "s/^check_handoff_sdc: /check_handoff_sdc: $mode $corner $side: /"
    done
done
echo "check_handoff_sdc: worst slack in ns, written minus project within $tolerance ns"
printf '%-6s %-6s %-13s %10s %10s %10s\n' mode corner check project written diff
for run in "${runs[@]}"; do
    read -r mode corner project sdc spef <<< "$run"
    broken=0
    for side in project written; do
        log=$scratch/time_${mode}_${corner}_$side.log
        if ! grep -q '^check_handoff_sdc: slack ' "$log" 2> /dev/null; then
            fail "$mode $corner $side session reported no slack (see $log)"
            grep -m3 -E 'Error|ERROR|missing' "$log" 2> /dev/null | cut -c1-200 | sed 's/^/    /'
            broken=1
        fi
    done
    [ $broken -eq 0 ] || continue
    for check in $checks; do
        values=()
        for side in project written; do
            log=$scratch/time_${mode}_${corner}_$side.log
            value=$(sed -nE "s/^check_handoff_sdc: slack $corner $check (-?[0-9]+\.[0-9]+|none)\$/\1/p" "$log")
            [ -n "$value" ] || { fail "$mode $corner $side: no $check slack (see $log)"; break; }
            values+=("$value")
        done
        [ ${#values[@]} -eq 2 ] || continue
        row=$(awk -v p="${values[0]}" -v w="${values[1]}" -v t=$tolerance 'BEGIN {
            if (p == "none" || w == "none") { printf "%10s %10s %10s%s", p, w, "", (p == w) ? "" : "  MISMATCH"; exit }
            d = w - p
            printf "%10.4f %10.4f %10.4f%s", p, w, d, (d <= t && d >= -t) ? "" : "  MISMATCH" }')
        printf '%-6s %-6s %-13s %s\n' "$mode" "$corner" "$check" "$row"
        [[ $row == *MISMATCH ]] && fail "$mode $corner $check slack differs by more than $tolerance ns"
    done
done

if [ $failures -ne 0 ]; then
    echo "check_handoff_sdc: FAIL ($failures)"
    exit 1
fi
echo "check_handoff_sdc: PASS"
