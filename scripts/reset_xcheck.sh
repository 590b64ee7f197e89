#!/usr/bin/env bash
# usage: reset_xcheck.sh [-r FILE]... OUT_DIR
# -r puts FILE in place of the design file of the same name. SIM_RUN is the
# simulator command and is given -f LIST. exit 1 means a control output was
# unknown or active in reset, exit 2 that the check could not run.
set -uo pipefail

cd "$(dirname "$0")/.."

replacements=()
while getopts "r:" option; do
  case $option in
    r) replacements+=("$OPTARG") ;;
    *) echo "reset check: unknown option"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ $# -ne 1 ]; then
  echo "reset check: no output folder given"
  exit 2
fi
out=$1

if [ -z "${SIM_RUN:-}" ]; then
  echo "reset check: no simulator command (SIM_RUN) given, so the check cannot run"
  exit 2
fi

mkdir -p "$out" || exit 2
rm -f "$out/sim.log"

# design files, with the replacements in place, and the description's defines
design=${RESET_XCHECK_DESIGN:-design.json}
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
  echo "reset check: $design unreadable"
  exit 2
}
defines=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design") || {
  echo "reset check: $design unreadable"
  exit 2
}
for replacement in "${replacements[@]}"; do
  if [ ! -f "$replacement" ]; then
    echo "reset check: $replacement not found"
    exit 2
  fi
  name=$(basename "$replacement")
  if ! grep -q "/$name\$" <<< "$sources"; then
    echo "reset check: $name is not a design file"
    exit 2
  fi
  sources=$(sed "s|^.*/$name\$|$replacement|" <<< "$sources")
done
for source in $sources; do
  if [ ! -f "$source" ]; then
    echo "reset check: $source missing"
    exit 2
  fi
done

# bench
# the data inputs stay unknown while tvalid is low, since nothing may depend on
# them then. m_axis_tready is held low in reset and for a while after, so an
# output register without a reset is not flushed clean.
cat > "$out/tb_reset_xcheck.sv" <<'EOF'
`timescale 1ps/1ps

module tb_reset_xcheck;

  localparam int PERIOD = 943;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 40;
  localparam int LINE_BEATS = 32;
  localparam int STALL_CYCLES = 2000;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [63:0] s_axis_tdata = 'x;
  logic [1:0]  s_axis_tuser = 'x;
  logic        s_axis_tlast = 'x;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mce_top dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  int cycle = 0;
  int unknown = 0;
  logic in_reset = 1'b1;
  logic checking = 1'b0;
  logic taken;
  int waited;

  // outputs are sampled just before each rising edge
  always @(negedge clk_core) begin
    #(PERIOD / 4);
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        $display("RESET_XCHECK unknown at cycle %0d: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tuser=%b",
                 cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
        unknown++;
      end
      if (in_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        $display("RESET_XCHECK active in reset at cycle %0d: s_axis_tready=%b m_axis_tvalid=%b",
                 cycle, s_axis_tready, m_axis_tvalid);
        unknown++;
      end
    end
  end

  initial begin
    // the synchronizer takes two edges and the registers one more
    repeat (SETTLE_CYCLES) begin
      @(posedge clk_core);
      cycle++;
    end
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) begin
      @(posedge clk_core);
      cycle++;
    end

    // release, and keep the output held for a while
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) begin
      @(posedge clk_core);
      cycle++;
    end
    in_reset = 1'b0;
    repeat (IDLE_CYCLES) begin
      @(posedge clk_core);
      cycle++;
    end

    // then a free output, a configuration packet and one line of pixels
    @(negedge clk_core);
    m_axis_tready = 1'b1;
    for (int beat = 0; beat < 3 + LINE_BEATS; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = (beat < 3) ? 2'b10 : {1'b0, beat == 3};
      s_axis_tlast = (beat == 2) || (beat == 2 + LINE_BEATS);
      s_axis_tdata = (beat == 0) ? 64'h0000_0001_0040_0080 : {4{16'(beat * 97)}};
      if (beat == 1) s_axis_tdata = 64'h0040_0530_0040_0630;
      if (beat == 2) s_axis_tdata = 64'h0000_0000_0040_0820;
      waited = 0;
      do begin
        taken = s_axis_tready === 1'b1;
        @(posedge clk_core);
        cycle++;
        waited++;
        @(negedge clk_core);
      end while (!taken && waited < STALL_CYCLES);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 'x;
    repeat (IDLE_CYCLES) begin
      @(posedge clk_core);
      cycle++;
    end

    if (unknown != 0) begin
      $error("RESET_XCHECK failed: %0d samples unknown or wrong", unknown);
    end else begin
      $display("RESET_XCHECK clean over %0d cycles", cycle);
    end
    $display("RESET_XCHECK done");
    $finish;
  end

endmodule
EOF

{
  echo "--top tb_reset_xcheck"
  for define in $defines; do
    echo "+define+$define"
  done
  for source in $sources; do
    echo "$PWD/$source"
  done
  for model in tb/models/*.sv; do
    echo "$PWD/$model"
  done
  echo "$PWD/$out/tb_reset_xcheck.sv"
} > "$out/files.f"

$SIM_RUN -f "$out/files.f" > "$out/sim.log" 2>&1
status=$?

grep "^RESET_XCHECK" "$out/sim.log" | head -20
if grep -q "^RESET_XCHECK unknown\|^RESET_XCHECK active" "$out/sim.log"; then
  echo "reset check: FAILED, control outputs unknown or active after reset (log $out/sim.log)"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^RESET_XCHECK done" "$out/sim.log"; then
  tail -20 "$out/sim.log"
  echo "reset check: FAILED, the simulation did not run to its end (status $status, log $out/sim.log)"
  exit 2
fi
echo "reset check: passed"
exit 0
