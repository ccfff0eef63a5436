#!/bin/sh
# Times release 1.4's routed databases at both grades of the core clock
# with the project's own timing scripts. Run from the clone's root, on a
# build of release 1.4 (commit 5ea3dcd) and the constraints of this commit.
# Nothing under build/partition, build/eco1 or build/handoff is written:
# every session reads the release's files through links in its own folder.
set -u
cd "$(dirname "$0")/.."

CPUS=${CPUS:-10-14}
THREADS=${THREADS:-5}
PIN="taskset -c $CPUS"
TRACE=build/fast_grade
GRADES=${GRADES:-"standard fast"}
MODES=${MODES:-"func shift"}
VIEW_CORNERS=${VIEW_CORNERS:-"slow typ fast"}
PART=build/partition
TOP=build/eco1/top
PART_LEF=$PART/final/xtc_partition.lef
export THREADS

mkdir -p $TRACE

# flat timing takes the grade from GRADE
grep -q 'set ::grade \[env_or GRADE fast\]' scripts/flat_timing.tcl || {
  echo "scripts/flat_timing.tcl does not read GRADE"; exit 1; }

# route hook: one corner a session
# The flow's final timing loads slow and fast together. Each corner is
# timed alone here, as the sign-off does, and typ is added.
cat > $TRACE/corners.tcl <<'EOF'
source tools/hooks/route.tcl
set route_corners [split $::env(CORNERS)]
EOF

# path classes and period checks, after the flow's own final timing
# The partition's views carry a minimum period on clk, which only the
# period check of the top compares with the clock.
# Setup paths are listed to 1.5 ns, so that every class shows its worst,
# and counted below 0 and below 0.3 ns.
cat > $TRACE/final_paths.tcl <<'EOF'
source flow/final_timing.tcl
source build/fast_grade/classes.tcl
report_classes $design [file join $::env(OUT_DIR) reports 6_final_${mode}]
set period_file [file join $::env(OUT_DIR) reports 6_final_${mode}_period.txt]
report_check_types -min_period -min_pulse_width -digits 3 > $period_file
report_check_types -min_period -min_pulse_width -digits 3 -violators >> $period_file
EOF

# flat timing ends in exit, which is held back until its summary is written
cat > $TRACE/flat_paths.tcl <<'EOF'
rename exit flat_exit
proc exit {{code 0}} {
  if {![file exists [file join $::env(OUT_DIR) summary.txt]]} {
    flat_exit $code
  }
  set ::flat_code $code
}
source scripts/flat_timing.tcl
source build/fast_grade/classes.tcl
report_classes flat [file join $::env(OUT_DIR) paths]
flat_exit $::flat_code
EOF

cat > $TRACE/classes.tcl <<'EOF'
set sram_pattern {RM_IHPSG13_*}
set partition_instances {u_part0 u_part1 u_part2 u_part3}

proc pin_owner {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::partition_instances ? $first : "top"}]
}

proc pin_ref {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# replica: ends on a replica or cancel register; sram: starts at an SRAM;
# port: a level's port, a partition pin or a path across a partition edge;
# top: the top's own logic, with corr_valid, which the top reads raw
proc path_class {level start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_ref [pin_ref $start]
  set end_ref [pin_ref $end]
  if {$level ne "xtc_partition" && $start_name eq "corr_valid"} {
    return top
  }
  if {[string match $::sram_pattern $start_ref]} {
    return sram
  }
  if {$start_ref eq "port" || $end_ref eq "port" || $start_ref eq "xtc_partition" || $end_ref eq "xtc_partition"} {
    return port
  }
  if {$level eq "flat" && [pin_owner $start_name] ne [pin_owner $end_name]} {
    return port
  }
  if {[regexp {(^|/)(g_replica\[\d+\]\.u_replica|u_cancel_\w+)\.} $end_name]} {
    return replica
  }
  if {$level eq "sorrento_xtc" || ($level eq "flat" && [pin_owner $end_name] eq "top")} {
    return top
  }
  return other
}

proc report_classes {level stem} {
  foreach {delay side limit} {max setup 1.5 min hold 0.3} {
    set handle [open ${stem}_${side}_paths.tsv w]
    puts $handle "class\tslack\tstart\tend"
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit -sort_by_slack]
    array unset worst
    array unset below
    array unset thin
    array unset seen
    foreach path $ends {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set end_name [get_full_name $end]
      if {[info exists seen($end_name)]} {
        continue
      }
      set seen($end_name) 1
      set slack [get_property $path slack]
      set class [path_class $level $start $end]
      puts $handle [format "%s\t%.3f\t%s\t%s" $class $slack [get_full_name $start] $end_name]
      if {![info exists thin($class)]} {
        set thin($class) 0
      }
      if {$slack < 0.3} {
        incr thin($class)
      }
      if {$slack < 0} {
        incr below($class)
      }
      if {![info exists worst($class)]} {
        set worst($class) [list $slack $start $end]
      }
    }
    close $handle
    set handle [open ${stem}_${side}_classes.txt w]
    foreach class [lsort [array names worst]] {
      lassign $worst($class) slack start end
      puts $handle [format "%-8s %-5s worst %7.3f  below 0: %4d  below 0.3: %4d  %s -> %s" $class $side $slack \
        [expr {[info exists below($class)] ? $below($class) : 0}] $thin($class) [get_full_name $start] [get_full_name $end]]
      report_checks -path_delay $delay -from $start -to $end -fields {slew cap fanout} -digits 3 \
        > ${stem}_${side}_${class}.rpt
    }
    close $handle
  }
}
EOF

# links to the release's databases, one folder a session
link_level() {
  folder=$1
  source=$2
  corner=$3
  mkdir -p $folder
  ln -sfn "$(readlink -f $source/6_final.odb)" $folder/6_final.odb
  ln -sfn "$(readlink -f $source/6_final.$corner.spef)" $folder/6_final.$corner.spef
}

for grade in $GRADES; do
  for corner in $VIEW_CORNERS; do

    # partition alone
    folder=$TRACE/$grade/partition.$corner
    link_level $folder $PART $corner
    for mode in $MODES; do
      env DESIGN=xtc_partition OUT_DIR=$folder ROUTE_HOOKS=$TRACE/corners.tcl CORNERS=$corner MODE=$mode GRADE=$grade \
        $PIN tools/pnr.sh $THREADS $TRACE/final_paths.tcl < /dev/null > $folder/6_final_$mode.log 2>&1 \
        || echo "FAIL partition $grade $mode $corner, see $folder/6_final_$mode.log"
      grep -h "^6_final_$mode " $folder/6_final_$mode.log | sed "s/^/$grade xtc_partition /"
    done

    # release 1.4's top with the release's partition views
    folder=$TRACE/$grade/top.$corner
    link_level $folder $TOP $corner
    for mode in $MODES; do
      env DESIGN=sorrento_xtc OUT_DIR=$folder ROUTE_HOOKS=$TRACE/corners.tcl CORNERS=$corner MODE=$mode GRADE=$grade \
        BLOCKS="$PART_LEF $PART/final/xtc_partition.slow.lib" \
        $PIN tools/pnr.sh $THREADS $TRACE/final_paths.tcl < /dev/null > $folder/6_final_$mode.log 2>&1 \
        || echo "FAIL top $grade $mode $corner, see $folder/6_final_$mode.log"
      grep -h "^6_final_$mode " $folder/6_final_$mode.log | sed "s/^/$grade sorrento_xtc /"
    done

    # the top's stand-alone constraints, as make handoff writes them, at the grade
    folder=$TRACE/$grade/handoff_sdc
    mkdir -p $folder
    for mode in $MODES; do
      vars="$(python3 scripts/mode_vars.py signoff/sorrento_xtc.toml $mode) grade $grade"
      env LEVEL=sorrento_xtc MODE=$mode CORNER=$corner MODE_VARS="$vars" OUT=$folder/sorrento_xtc.$mode.$corner.sdc \
        NETLIST=$TOP/6_final.v SPEF=$TOP/6_final.$corner.spef \
        PARTITION_LEF=$PART_LEF PARTITION_LIB=$PART/final/xtc_partition.$corner.lib \
        $PIN openroad -no_splash -exit scripts/handoff_sdc.tcl < /dev/null > $folder/sorrento_xtc.$mode.$corner.log 2>&1 \
        || echo "FAIL hand-off constraints $grade $mode $corner, see $folder/sorrento_xtc.$mode.$corner.log"
    done

    # flat, as scripts/flat.mk runs it
    for mode in $MODES; do
      folder=$TRACE/$grade/flat/${mode}_$corner
      mkdir -p $folder
      rm -f $folder/summary.txt
      env MODE=$mode CORNER=$corner OUT_DIR=$folder THREADS=$THREADS GRADE=$grade \
        TOP_NETLIST=$TOP/6_final.v TOP_SPEF=$TOP/6_final.$corner.spef \
        TOP_SDC=$TRACE/$grade/handoff_sdc/sorrento_xtc.$mode.$corner.sdc \
        PART_NETLIST=$PART/6_final.v PART_SPEF=$PART/6_final.$corner.spef \
        PARASITICS_NOTE="top and partition extracted from their routed layouts" \
        $PIN sta -no_splash -exit $TRACE/flat_paths.tcl < /dev/null > $TRACE/$grade/flat/${mode}_$corner.log 2>&1
      if [ -s $folder/summary.txt ]; then
        grep -h -E '^(setup wns|PASS|FAIL)' $folder/summary.txt | sed "s/^/$grade flat $mode $corner: /"
      else
        echo "FAIL flat timing $grade $mode $corner: the session stopped, see $TRACE/$grade/flat/${mode}_$corner.log"
      fi
    done
  done

  # bus plan on the flat func slow session
  # The check reads the core period from a plain 'set core_period' line,
  # which the grade switch of the constraints indents. It runs once on the
  # committed constraints as they stand, and once with the grade's period
  # given in a file of its own ahead of them.
  flat=$TRACE/$grade/flat
  case $grade in
    standard) period=7.5 ;;
    fast) period=6.666 ;;
  esac
  printf 'set core_period %s\n' $period > $flat/core_period.sdc
  bus_args="--def $TOP/6_final.def
    --lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    --lef ${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    --lef $PART_LEF --settings flow/settings.tcl --route-settings flow/route_settings.tcl
    --slack $flat/func_slow/net_slack.tsv"
  python3 scripts/bus_plan_check.py $bus_args --sdc constraints/sorrento_xtc.func.sdc --sdc constraints/sorrento_xtc.sdc \
    --report $flat/bus_plan_committed.txt > $flat/bus_plan_committed.log 2>&1
  echo "$grade bus plan, committed constraints: exit $?, $(grep -h -E '^(PASS|FAIL)' $flat/bus_plan_committed.log | head -1)"
  python3 scripts/bus_plan_check.py $bus_args --sdc $flat/core_period.sdc --sdc constraints/sorrento_xtc.func.sdc \
    --sdc constraints/sorrento_xtc.sdc --report $flat/bus_plan.txt > $flat/bus_plan.log 2>&1
  echo "$grade bus plan, core period $period ns: exit $?, $(grep -h -E '^(PASS|FAIL)' $flat/bus_plan.log | head -1)"
done
