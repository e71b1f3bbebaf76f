#!/usr/bin/env bash
# usage: lane_mutant_proof.sh SOURCES WORK
# Proves that holding framed at 1 in the t_prev[0] write enable of osnr_lane
# (mutant 100 of the spin's sign-off, in lane 2) changes no output of the
# lane, from a start of zeros and under any inputs. Exit 0 only on a proof.
set -euo pipefail

sources=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

# the lane, and its copy with the mutant in channel position 0
line='assign t_prev_write = !framed || (s1_valid \&\& (s1_pos == POS_W'"'"'(k)));'
mutant='assign t_prev_write = ((k == 0) ? !1'"'"'b1 : !framed) || (s1_valid \&\& (s1_pos == POS_W'"'"'(k)));'
cp "$sources/rtl/osnr_lane.sv" "$work/lane_gold.sv"
sed -e "s/$line/$mutant/" "$sources/rtl/osnr_lane.sv" > "$work/lane_mutant.sv"
changed=$(diff "$work/lane_gold.sv" "$work/lane_mutant.sv" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "lane proof: the mutant changes $changed lines, not 1"
  exit 1
fi
{ diff -U0 "$work/lane_gold.sv" "$work/lane_mutant.sv" || true; } | grep '^[-+] ' | sed 's/^/lane proof: /'

# the clock gate cell as a latch and an AND, so that the gated flip-flops
# keep their clocks once every clock is made explicit
cat > "$work/clock_gate_cell.sv" <<'CELL'
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q = ENA || SE;
  end

  assign GCLK = CLK && open_q;

endmodule
CELL

# gold and mutant side by side, outputs compared in every cycle
for side in gold mutant; do
  cat > "$work/read_$side.ys" <<YS
read_slang --top osnr_lane -G LANE=2 --ignore-assertions $sources/rtl/osnr_pkg.sv $sources/rtl/osnr_clock_gate.sv $work/clock_gate_cell.sv $work/lane_$side.sv
proc
flatten
opt_clean
rename osnr_lane $side
write_rtlil $work/$side.il
YS
  yosys -q -l "$work/read_$side.log" -s "$work/read_$side.ys" > /dev/null
done

cat > "$work/miter.ys" <<YS
read_rtlil $work/gold.il
read_rtlil $work/mutant.il
miter -equiv -flatten -make_assert gold mutant miter
hierarchy -top miter
clk2fflogic
setundef -undriven -init -zero
opt_clean
write_rtlil $work/miter.il
YS
yosys -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null

# property directed reachability finds the invariant that plain induction
# lacks: t_prev[0] may differ while the lane is unframed, and is written
# before it is read once the frame opens
cat > "$work/lane.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
$work/miter.il
SBY
( cd "$work" && timeout 1200 sby -f lane.sby > sby.log 2>&1 ) || true
grep -E 'summary|DONE|engine_0' "$work/sby.log" | tail -n 6 | sed 's/^.*\] /lane proof: /'
grep -q 'DONE (PASS' "$work/sby.log"
