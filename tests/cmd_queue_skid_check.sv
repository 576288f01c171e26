// ============================================================================
// cmd_queue_skid_check.sv   Command queue skid entry never fills
// ============================================================================

`timescale 1ns / 1ps

module cmd_queue_skid_check (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       release_done,
  input  wire       intake_stop,
  input  wire       cmd_valid,
  input  wire       cmd_ready,
  input  wire       tile_started,
  input  wire       port_valid,
  input  wire       skid_valid,
  input  wire       queue_room,
  input  wire       room_next
);

  localparam int HISTORY = 12;

  // --------------------------------------------------------------------------
  // Cycle count and recent port history
  // --------------------------------------------------------------------------

  int cycle = 0;

  logic [HISTORY-1:0] valid_history;
  logic [HISTORY-1:0] ready_history;
  logic [HISTORY-1:0] started_history;

  always @(posedge clk) begin
    cycle           <= cycle + 1;
    valid_history   <= {valid_history[HISTORY-2:0], cmd_valid};
    ready_history   <= {ready_history[HISTORY-2:0], cmd_ready};
    started_history <= {started_history[HISTORY-2:0], tile_started};
  end

  // --------------------------------------------------------------------------
  // Exercise counts
  // --------------------------------------------------------------------------

  // The ready register also drops for an error stop and for the strip reset
  // release, so a refusal counts only where last cycle's room term was low.
  logic room_last = 1'b0;
  logic gate_last = 1'b0;

  int accepted   = 0;
  int refused    = 0;
  int held_full  = 0;
  int queue_full = 0;

  always @(posedge clk) begin
    room_last <= room_next === 1'b1;
    gate_last <= rst_n === 1'b1 && release_done === 1'b1 && intake_stop === 1'b0;

    if (rst_n === 1'b1) begin
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1)
        accepted <= accepted + 1;
      if (cmd_valid === 1'b1 && cmd_ready === 1'b0 && gate_last && !room_last)
        refused <= refused + 1;
      if (port_valid === 1'b1 && queue_room === 1'b0)
        held_full <= held_full + 1;
      if (queue_room === 1'b0)
        queue_full <= queue_full + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Skid entry empty out of reset
  // --------------------------------------------------------------------------

  int skid_cycles = 0;

  function automatic string bits(input logic [HISTORY-1:0] value);
    string text = "";
    for (int index = HISTORY - 1; index >= 0; index--)
      text = {text, value[index] === 1'b1 ? "1" : value[index] === 1'b0 ? "0" : "x"};
    return text;
  endfunction

  skid_empty: assert property (@(posedge clk) rst_n |-> skid_valid === 1'b0)
    else begin
      skid_cycles++;
      if (skid_cycles == 1)
        $error("%m: FAIL, skid_valid %b at cycle %0d (%0.3f ns), last %0d cycles oldest first: cmd_valid %s cmd_ready %s tile_started %s",
               skid_valid, cycle, $realtime, HISTORY, bits(valid_history),
               bits(ready_history), bits(started_history));
    end

  final
    $display("SKID CHECK %m  accepted %0d  refused %0d  held_full %0d  queue_full %0d  skid_cycles %0d",
             accepted, refused, held_full, queue_full, skid_cycles);

endmodule

bind mxu_cmd_queue cmd_queue_skid_check u_skid_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .release_done (release_done),
  .intake_stop  (intake_stop),
  .cmd_valid    (cmd_valid),
  .cmd_ready    (cmd_ready),
  .tile_started (tile_started),
  .port_valid   (port_valid),
  .skid_valid   (skid_valid),
  .queue_room   (queue_room),
  .room_next    (accept ? ready_if_accept : ready_if_idle)
);
