#!/usr/bin/env bash
# Runs every check script on its cases in tests/cases/checks and compares the verdicts
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/checks
scripts=$root/scripts
scratch=${CHECK_SCRATCH:-$(mktemp -d)}
mkdir -p "$scratch"
passed=0
failed=0

# expect NAME VERDICT PATTERN COMMAND...: the last PASS or FAIL line must match
# "VERDICT .*PATTERN", and the exit code must agree with the verdict.
expect() {
  local name=$1 verdict=$2 pattern=$3
  shift 3
  local log=$scratch/$name.log
  "$@" > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  local want_code=0
  [ "$verdict" = FAIL ] && want_code=1
  if [ "$code" -eq "$want_code" ] && grep -qE "^$verdict .*$pattern" <<< "$last"; then
    echo "ok   $name: $last"
    passed=$((passed + 1))
  else
    echo "MISS $name: exit $code, wanted $verdict matching '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

openroad_run() {
  env "$@" openroad -no_init -no_splash -threads 1 -exit "$script"
}

# Utilization
script=$scripts/check_utilization.tcl
expect utilization_placed PASS 'utilization' openroad_run CHECK_DEF=$cases/small_placed.def
expect utilization_crowded FAIL 'is over 54%' openroad_run CHECK_DEF=$cases/util_crowded.def
expect utilization_truncated FAIL 'cannot run' openroad_run CHECK_DEF=$cases/truncated.def
expect utilization_missing FAIL 'cannot read' openroad_run CHECK_DEF=$cases/no_such.def

# SLVT share
script=$scripts/check_vt_share.tcl
expect vt_share_small PASS 'vt_share' openroad_run CHECK_DEF=$cases/small_hold.def
expect vt_share_heavy FAIL 'SLVT share .* is over 35%' openroad_run CHECK_DEF=$cases/vt_slvt_heavy.def
expect vt_share_unknown FAIL 'cannot run' openroad_run CHECK_DEF=$cases/vt_unknown_flavour.def

# Hold buffer area
script=$scripts/check_hold_area.tcl
expect hold_area_placed PASS 'hold_area' openroad_run CHECK_DEF=$cases/small_placed.def
expect hold_area_repaired FAIL 'hold buffers take' openroad_run CHECK_DEF=$cases/small_hold.def
expect hold_area_named_flop FAIL 'matches the hold names' openroad_run CHECK_DEF=$cases/hold_named_flop.def

# Spare cells
script=$scripts/list_spares.tcl
listing_matches() {
  if diff "$1" "$2"; then echo "PASS listing"; else echo "FAIL listing: $1 differs from $2"; return 1; fi
}
expect spares_placed PASS 'spares' openroad_run CHECK_DEF=$cases/spares_placed.def CHECK_LIST=$scratch/spares_placed.tsv
expect spares_listing PASS 'listing' listing_matches $scratch/spares_placed.tsv $cases/spares_placed.tsv
expect spares_none FAIL 'no spare cells' openroad_run CHECK_DEF=$cases/small_placed.def CHECK_LIST=$scratch/spares_none.tsv
expect spares_crowded FAIL 'spares take 5\.[0-9]+% of the cell area' openroad_run CHECK_DEF=$cases/spares_crowded.def \
  CHECK_LIST=$scratch/spares_crowded.tsv
expect spares_far FAIL 'register r[0-9] is 4[0-9]\.[0-9]+ um from the nearest cluster \(0_0\)' openroad_run \
  CHECK_DEF=$cases/spares_far.def CHECK_LIST=$scratch/spares_far.tsv
expect spares_output_used FAIL 'spare output spare_0_0_inv0/Y drives net eco0 \(loads: 1\)' openroad_run \
  CHECK_DEF=$cases/spares_output_used.def CHECK_LIST=$scratch/spares_output_used.tsv
expect spares_input_logic FAIL 'spare input spare_0_0_inv0/A is on net n3' openroad_run \
  CHECK_DEF=$cases/spares_input_logic.def CHECK_LIST=$scratch/spares_input_logic.tsv
expect spares_no_list FAIL 'cannot run: CHECK_LIST is not set' openroad_run CHECK_DEF=$cases/spares_placed.def
# One used inverter leaves 1.35% of the small case's area in spares, so
# these cases take a lower share limit.
echo spare_0_0_inv0 > $scratch/spares_used.txt
expect spares_used PASS 'spares' openroad_run CHECK_DEF=$cases/spares_output_used.def \
  CHECK_LIST=$scratch/spares_used.tsv CHECK_USED=$scratch/spares_used.txt CHECK_SHARE_MIN=1
expect spares_used_idle FAIL 'used spare spare_0_0_inv0 drives no load' openroad_run \
  CHECK_DEF=$cases/spares_placed.def CHECK_LIST=$scratch/spares_used_idle.tsv CHECK_USED=$scratch/spares_used.txt \
  CHECK_SHARE_MIN=1
echo spare_9_9_inv0 > $scratch/spares_used_absent.txt
expect spares_used_absent FAIL 'used spare spare_9_9_inv0 is not in the layout' openroad_run \
  CHECK_DEF=$cases/spares_placed.def CHECK_LIST=$scratch/spares_used_absent.tsv \
  CHECK_USED=$scratch/spares_used_absent.txt

# Paths through an ECO's changed nets, on the small partition's outputs
printf 'n1\nn2\nnet3\n' > $scratch/eco_nets.txt
printf 'no_such\n' > $scratch/eco_no_net.txt
sed 's/-period 500 -waveform {0 250}/-period 60 -waveform {0 30}/' $cases/handoff_sdc/tiny.sdc > $scratch/tiny_short.sdc
eco_paths_run() {
  env CHECK_OUT=$cases/flat_timing/band CHECK_LEVEL=tiny CHECK_NETS=$scratch/eco_nets.txt \
    CHECK_SDC=$cases/handoff_sdc/tiny.sdc "$@" sta -no_init -no_splash -threads 1 -exit $scripts/eco_paths.tcl
}
expect eco_paths_setup PASS 'eco_paths' eco_paths_run CHECK_ROLE=slow
expect eco_paths_hold PASS 'eco_paths' eco_paths_run CHECK_ROLE=fast
expect eco_paths_short FAIL 'setup path through .*: -[0-9.]+ ps at SS in func' eco_paths_run CHECK_ROLE=slow \
  CHECK_SDC=$scratch/tiny_short.sdc
expect eco_paths_no_net FAIL 'cannot run: the netlist has no net no_such' eco_paths_run CHECK_ROLE=slow \
  CHECK_NETS=$scratch/eco_no_net.txt

# Band register block: the PERF clear proved on the RTL, and the proof
# refused on a copy with release 1.2's PERF (no clear, writes refused)
sed -e 's/assign perf_clear = .*/assign perf_clear = 1'"'"'b0;/' \
  -e 's/rdata = {12'"'"'d0, switch_max, 3'"'"'d0, busy_max};/& err = write;/' \
  $root/rtl/band_regs.sv > $scratch/band_regs_no_clear.sv
expect formal_rtl PASS 'band_regs proof' $root/tests/formal/run.sh $root/rtl/band_regs.sv
expect formal_no_clear PASS 'band_regs proof: fails as expected' $root/tests/formal/run.sh --expect-fail \
  $scratch/band_regs_no_clear.sv

# Sequencer: no load or run between a slot's last run and its write-back,
# and a bounded run that finds one on a copy that loads at switch count 4
sed "/assign ld =/s/4'd8/4'd4/" $root/rtl/chan_sequencer.sv > $scratch/chan_sequencer_early_load.sv
expect seq_window_rtl PASS 'seq_window proof' $root/tests/formal/seq_window.sh
expect seq_window_early_load PASS 'seq_window proof: fails as expected' $root/tests/formal/seq_window.sh \
  --expect-fail $scratch/chan_sequencer_early_load.sv

# Clocks
script=$scripts/check_clocks.tcl
clock_case="CHECK_DEF=$cases/small_hold.def CHECK_LEVEL=small CHECK_SDC=$cases/clocks/small.sdc"
expect clocks_balanced PASS 'clocks' openroad_run $clock_case CHECK_SCHEDULE=$cases/clocks/schedule_balanced.tcl
expect clocks_spef PASS 'clocks' openroad_run $clock_case CHECK_SCHEDULE=$cases/clocks/schedule_balanced.tcl \
  CHECK_SPEF=$cases/flat_timing/band/parasitics/SS.spef
expect clocks_off_plan FAIL 'landed at .* against a plan of \+60 ps' openroad_run $clock_case \
  CHECK_SCHEDULE=$cases/clocks/schedule.tcl
expect clocks_no_level FAIL 'no groups for corr_band' openroad_run CHECK_DEF=$cases/small_hold.def \
  CHECK_LEVEL=corr_band CHECK_SDC=$cases/clocks/small.sdc CHECK_SCHEDULE=$cases/clocks/schedule.tcl

flat_clocks_run() {
  env CHECK_FLAT_TOP_OUT=$cases/flat_timing/top CHECK_FLAT_BAND_OUT=$cases/flat_timing/band \
    CHECK_FLAT_TOP=tinytop CHECK_FLAT_INSTANCES="u_band0 u_band1" CHECK_SDC=$cases/flat_timing/top_core.sdc \
    CHECK_LEVEL="tiny tinytop" "$@" sta -no_init -exit $script
}
expect clocks_flat PASS 'clocks' flat_clocks_run CHECK_SCHEDULE=$cases/clocks/schedule_flat.tcl
expect clocks_flat_off_plan FAIL 'group top_flop_u_band1 landed at .* against a plan of -80 ps' flat_clocks_run \
  CHECK_SCHEDULE=$cases/clocks/schedule_flat_off.tcl
expect clocks_flat_no_band FAIL 'cannot read .*/no_such/layout/final.v' flat_clocks_run \
  CHECK_SCHEDULE=$cases/clocks/schedule_flat.tcl CHECK_FLAT_BAND_OUT=$cases/flat_timing/no_such

# Flat timing
flat_case="FLAT_TOP_OUT=$cases/flat_timing/top FLAT_BAND_OUT=$cases/flat_timing/band FLAT_TOP=tinytop"
flat_run() {
  env $flat_case FLAT_INSTANCES="u_band0 u_band1" FLAT_EXTRA_SDC=$cases/flat_timing/top_flat.sdc "$@" \
    sta -no_init -exit $scripts/flat_timing.tcl
}
expect flat_timing_clean PASS 'flat_timing' flat_run FLAT_SDC=$cases/flat_timing/top.sdc
expect flat_timing_short FAIL 'func_slow: setup slack -[0-9.]+ ps in func at slow' flat_run FLAT_SDC=$cases/flat_timing/top_short.sdc
# The partition's parasitics without the net a0, which has a load
unannotated=$scratch/flat_unannotated
rm -rf "$unannotated"
cp -r $cases/flat_timing/band "$unannotated"
for spef in "$unannotated"/parasitics/*.spef; do
  awk '/^\*D_NET a0 / { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' "$spef" > "$spef.cut"
  mv "$spef.cut" "$spef"
done
expect flat_timing_unannotated FAIL 'shift_fast: 2 drivers have no parasitics' flat_run \
  FLAT_SDC=$cases/flat_timing/top.sdc FLAT_BAND_OUT=$unannotated
expect flat_timing_no_band FAIL 'cannot read .*/no_such/layout/final.v' flat_run FLAT_SDC=$cases/flat_timing/top.sdc \
  FLAT_BAND_OUT=$cases/flat_timing/no_such

# Memory clock gates
gates=$cases/memory_gates
gates_run() {
  env CHECK_OUT=$gates/gated CHECK_LEVEL=membank CHECK_MEMORIES=1 CHECK_MEMORY_PINS=2 CHECK_SDC=$gates/membank.sdc \
    CHECK_LANDING_CLOCKS=clk_core \
    CHECK_SCHEDULE=$gates/schedule.tcl CHECK_REPORT=$scratch/memory_gates.rpt "$@" \
    sta -no_init -no_splash -threads 1 -exit $scripts/check_memory_gates.tcl
}
flat_gates_run() {
  gates_run CHECK_FLAT_TOP_OUT=$gates/top CHECK_FLAT_BAND_OUT=$gates/gated CHECK_FLAT_TOP=memtop \
    CHECK_FLAT_INSTANCES="u_band0 u_band1" CHECK_MEMORIES=2 CHECK_MEMORY_PINS=4 CHECK_SDC=$gates/memtop.sdc \
    CHECK_FLAT_SDC=$gates/memtop_flat.sdc "$@"
}
expect memory_gates_gated PASS 'memory_gates' gates_run
expect memory_gates_ungated FAIL '2 of 2 memory clock pins are not behind their own clock gate' gates_run \
  CHECK_OUT=$gates/ungated
expect memory_gates_count FAIL 'expected 3 memory clock pins, found 2' gates_run CHECK_MEMORY_PINS=3
expect memory_gates_memories FAIL 'expected 2 memories, found 1' gates_run CHECK_MEMORIES=2
expect memory_gates_setup FAIL 'enable of u_read_gate has -[0-9.]+ ps of setup slack' gates_run \
  CHECK_SDC=$gates/membank_late.sdc
expect memory_gates_hold FAIL 'enable of u_write_gate has -[0-9.]+ ps of hold slack' gates_run \
  CHECK_SDC=$gates/membank_early.sdc
expect memory_gates_scan FAIL 'u_write_gate/SE is X in func, not 0' gates_run CHECK_SDC=$gates/membank_scan.sdc
expect memory_gates_landing FAIL 'u_regfile/rclk lands \+[0-9.]+ ps from balanced clk_core, more than 20 ps' \
  gates_run CHECK_SCHEDULE=$gates/schedule_outside.tcl
expect memory_gates_no_balanced FAIL 'cannot run: u_regfile/wclk is in top, which has no balanced clk_smp sink' \
  gates_run CHECK_LANDING_CLOCKS="clk_core clk_smp"
expect memory_gates_flat PASS 'memory_gates' flat_gates_run
expect memory_gates_flat_ungated FAIL '4 of 4 memory clock pins are not behind their own clock gate' flat_gates_run \
  CHECK_FLAT_BAND_OUT=$gates/ungated
expect memory_gates_flat_no_band FAIL 'cannot read .*/no_such/layout/final.v' flat_gates_run \
  CHECK_FLAT_BAND_OUT=$gates/no_such

# Hand-off SDC
# The small partition as a hand-off folder, with one SDC copied to every mode
# and corner. report.json stands in for sign-off's report and holds the slack
# that tiny.sdc gives. tiny_stale.sdc moves the hold budget of dout by 4.9 ps,
# as a reference register picked at another corner did on the top's scan
# inputs, so its FF hold turns negative within the old 5 ps tolerance.
script=$scripts/check_handoff_sdc.tcl
sdc_folder() {
  local folder=$scratch/$1
  rm -rf "$folder"
  mkdir -p "$folder/tiny"
  cp $cases/flat_timing/band/layout/final.v "$folder/tiny/tiny.v"
  for corner in SS FF; do
    cp $cases/flat_timing/band/parasitics/$corner.spef "$folder/tiny/tiny.$corner.spef"
  done
  for mode in func shift; do
    for corner in SS TT FF; do
      cp $cases/handoff_sdc/$2.sdc "$folder/tiny/tiny.$mode.$corner.sdc"
    done
  done
}
sdc_run() {
  env CHECK_LEVEL=tiny HANDOFF_SCRATCH=$scratch/sdc_sessions CHECK_REPORT=$cases/handoff_sdc/report.json \
    HANDOFF_SDC_JOBS=2 "$@" sta -no_init -no_splash -threads 1 -exit $script
}
sdc_folder sdc_match tiny
sdc_folder sdc_stale tiny_stale
sdc_folder sdc_no_corner tiny
rm "$scratch/sdc_no_corner/tiny/tiny.shift.TT.sdc"
expect handoff_sdc_match PASS 'handoff_sdc' sdc_run HANDOFF_DIR=$scratch/sdc_match
expect handoff_sdc_sign FAIL 'hold WNS shift at FF: -0\.5 ps, sign-off 4\.4 ps, of the other sign' sdc_run \
  HANDOFF_DIR=$scratch/sdc_stale HANDOFF_SLACK_TOLERANCE_PS=5
expect handoff_sdc_gap FAIL 'hold WNS shift at FF: -0\.4987 ps, sign-off 4\.4010 ps \(tolerance 0\.01 ps\)' sdc_run \
  HANDOFF_DIR=$scratch/sdc_stale
expect handoff_sdc_no_corner FAIL 'cannot read .*/tiny\.shift\.TT\.sdc' sdc_run HANDOFF_DIR=$scratch/sdc_no_corner

echo "check_tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
