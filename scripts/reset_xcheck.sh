#!/usr/bin/env bash
# usage: reset_xcheck.sh [-r FILE]... OUT_DIR
# -r puts FILE in place of the design file of the same name, and may be given
# more than once. SIM_RUN is the simulator command and is given -f LIST. exit 1
# means a control output was unknown, or a port active while rst was asserted,
# exit 2 that the check could not run or did not reach its traffic.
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
# them then. m_axis_tready is low through the power-on reset and for a while
# after every reset, so an output register without a reset is not flushed clean.
cat > "$out/tb_reset_xcheck.sv" <<'EOF'
`timescale 1ps/1ps

module tb_reset_xcheck;

  localparam int PERIOD = 943;
  localparam int RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 40;
  localparam int FLOOD_CYCLES = 20;
  localparam int WIDTH = 128;
  localparam int HEIGHT = 64;
  localparam int LINE_BEATS = WIDTH / 4;
  localparam int FRAME_CYCLES = 60000;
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
  int faults = 0;
  int missed = 0;

  // rst follows rst_core_n two edges later
  logic [1:0] synchronizer_n = 'x;

  always @(posedge clk_core) begin
    synchronizer_n <= {synchronizer_n[0], rst_core_n};
  end

  int    resets = 1;
  string traffic = "power-on";
  int    rst_cycle = 0;
  logic  settled = 1'b0;

  // outputs are sampled just before each rising edge
  always @(negedge clk_core) begin
    #(PERIOD / 4);
    rst_cycle = (synchronizer_n[1] === 1'b0) ? rst_cycle + 1 : 0;

    // the output registers take the first reset one edge after rst
    if (rst_cycle == 2) begin
      settled = 1'b1;
    end
    if (settled && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
      $display("RESET_XCHECK unknown at cycle %0d: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tuser=%b",
               cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      faults++;
    end
    if (rst_cycle > 0 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      $display("RESET_XCHECK active in reset at cycle %0d, rst cycle %0d of reset %0d (%s): s_axis_tready=%b m_axis_tvalid=%b",
               cycle, rst_cycle, resets, traffic, s_axis_tready, m_axis_tvalid);
      faults++;
    end
  end

  // queued beats, then pixel beats with no frame open while flooding
  logic [66:0] queue[$];
  logic        flood = 1'b0;
  int          flood_beats = 0;
  int          status_beats = 0;
  logic [1:0]  ports;

  task automatic offer();
    if (queue.size() != 0) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = queue[0];
      s_axis_tvalid = 1'b1;
    end else if (flood) begin
      s_axis_tuser = 2'b00;
      s_axis_tlast = flood_beats % LINE_BEATS == LINE_BEATS - 1;
      s_axis_tdata = {4{16'(flood_beats * 131)}};
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tuser = 'x;
      s_axis_tlast = 'x;
      s_axis_tdata = 'x;
      s_axis_tvalid = 1'b0;
    end
  endtask

  // one clock from falling edge to falling edge
  task automatic tick();
    logic taken;
    logic sent;
    #(PERIOD / 4);
    ports = {s_axis_tready, m_axis_tvalid};
    taken = s_axis_tvalid && s_axis_tready === 1'b1;
    sent = m_axis_tready && m_axis_tvalid === 1'b1;
    @(posedge clk_core);
    cycle++;
    @(negedge clk_core);
    if (taken) begin
      if (queue.size() != 0) begin
        void'(queue.pop_front());
      end else begin
        flood_beats++;
      end
    end
    if (sent && m_axis_tuser === 2'b10) begin
      status_beats++;
    end
    offer();
  endtask

  task automatic push_config();
    queue.push_back({2'b10, 1'b0, 16'd0, 16'd1, 16'(HEIGHT), 16'(WIDTH)});
    queue.push_back({2'b10, 1'b0, 64'h0040_0530_0040_0630});
    queue.push_back({2'b10, 1'b1, 64'h0000_0000_0040_0820});
  endtask

  task automatic push_pass(input int lines);
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        queue.push_back({1'b0, line == 0 && beat == 0, beat == LINE_BEATS - 1,
                         {4{16'((line * LINE_BEATS + beat) * 97)}}});
      end
    end
  endtask

  // rst holds from the second rising edge after this one, and the traffic
  // goes on until rst_core_n rises
  task automatic reset_block(input string name);
    rst_core_n = 1'b0;
    resets++;
    traffic = name;
    repeat (RESET_CYCLES) tick();
    queue.delete();
    flood = 1'b0;
    offer();
    rst_core_n = 1'b1;
  endtask

  task automatic settle();
    m_axis_tready = 1'b0;
    repeat (IDLE_CYCLES) tick();
  endtask

  // port samples of the frame run without a reset
  logic [1:0] trace[$];
  int         meet = -1;

  // one frame with the sink ready, then pixel beats with no frame open. run
  // without a reset, it finds the first clock at which both ports are high.
  // the block starts from the same state after each reset, so the replay
  // asserts rst at that clock, and its ports up to then must match.
  task automatic frame(input int reset_at);
    int start;
    int first_status;
    first_status = status_beats;
    m_axis_tready = 1'b1;
    push_config();
    push_pass(HEIGHT);
    push_pass(HEIGHT);
    flood = 1'b1;
    offer();
    start = cycle;
    while (status_beats < first_status + 2) begin
      if (cycle - start >= FRAME_CYCLES) begin
        $display("RESET_XCHECK not reached: no status packet within %0d cycles", FRAME_CYCLES);
        missed++;
        return;
      end
      if (reset_at >= 0 && cycle - start == reset_at - 2) begin
        reset_block("both streams moving");
        return;
      end
      tick();
      if (reset_at < 0) begin
        trace.push_back(ports);
        if (meet < 0 && ports == 2'b11) begin
          meet = cycle - 1 - start;
        end
      end else if (ports !== trace[cycle - 1 - start]) begin
        $display("RESET_XCHECK not reached: the replayed frame differs at cycle %0d", cycle - 1);
        missed++;
        return;
      end
    end
  endtask

  int refused = 0;

  initial begin
    // power-on reset, with the outputs unknown until rst holds
    repeat (RESET_CYCLES) tick();
    rst_core_n = 1'b1;
    settle();

    frame(-1);
    if (meet < 2) begin
      $display("RESET_XCHECK not reached: the frame never had both ports high");
      missed++;
    end

    // reset while the source is offering beats
    repeat (FLOOD_CYCLES) begin
      tick();
      if (ports[1] !== 1'b1) begin
        refused++;
      end
    end
    if (refused != 0) begin
      $display("RESET_XCHECK not reached: s_axis_tready low in %0d of the %0d cycles before the reset", refused, FLOOD_CYCLES);
      missed++;
    end
    reset_block("source offering beats");
    settle();

    // reset while a frame leaves and the source is offering beats
    if (meet >= 2) begin
      frame(meet);
      settle();
    end

    // then a configuration packet and one line of pixels
    m_axis_tready = 1'b1;
    push_config();
    push_pass(1);
    offer();
    for (int waited = 0; queue.size() != 0 && waited < STALL_CYCLES; waited++) begin
      tick();
    end
    repeat (IDLE_CYCLES) tick();

    if (faults != 0) begin
      $error("RESET_XCHECK failed: %0d samples unknown or wrong", faults);
    end else if (missed == 0) begin
      $display("RESET_XCHECK clean over %0d cycles and %0d resets, both ports high at cycle %0d of the frame",
               cycle, resets, meet);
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
  echo "reset check: FAILED, control outputs unknown after reset or active in reset (log $out/sim.log)"
  exit 1
fi
if grep -q "^RESET_XCHECK not reached" "$out/sim.log"; then
  echo "reset check: FAILED, the traffic did not reach the state that the resets must meet (log $out/sim.log)"
  exit 2
fi
if [ $status -ne 0 ] || ! grep -q "^RESET_XCHECK done" "$out/sim.log"; then
  tail -20 "$out/sim.log"
  echo "reset check: FAILED, the simulation did not run to its end (status $status, log $out/sim.log)"
  exit 2
fi
echo "reset check: passed"
exit 0
