`timescale 1ns/1ps
module tas_tb_hit_source
  import tas_pkg::*;
  import tas_tb_pkg::*;
(
  input  logic core_clk,
  input  logic [LINKS-1:0] hit_ready,
  output logic [LINKS*HIT_BITS-1:0] hit_data,
  output logic [LINKS-1:0] hit_valid,
  input  logic [LINKS*16-1:0] released,    // segments the script has let go, per link
  input  logic [15:0] abandons,            // bumped at each core reset
  output logic idle,
  output logic [63:0] transfers
);

  logic [51:0] stream [0:LINK_WORDS-1];
  int pointer [LINKS];
  int delay [LINKS];
  logic [LINKS-1:0] armed;
  logic [LINKS-1:0] ready_sampled;
  logic [15:0] abandons_seen;

  // STREAMS
  initial begin
    string name;
    name = {case_prefix(), ".links"};
    for (int k = 0; k < LINKS; k++) begin
      stream[k] = 52'd0;
    end
    $readmemh(name, stream);
    for (int k = 0; k < LINKS; k++) begin
      pointer[k] = int'(stream[k][31:0]);
      delay[k] = 0;
    end
    if (pointer[0] != LINKS) begin
      $display("BENCH FAIL cannot read %s", name);
      $finish;
    end
    armed = '0;
    ready_sampled = '0;
    abandons_seen = '0;
    hit_valid = '0;
    hit_data = '0;
    transfers = 0;
    idle = 1'b1;
  end

  always @(negedge core_clk) begin
    ready_sampled = hit_ready;
  end

  function automatic int kind_of(input int link);
    return int'(stream[pointer[link]][51:48]);
  endfunction

  function automatic int value_of(input int link);
    return int'(stream[pointer[link]][31:0]);
  endfunction

  // OFFER THE NEXT ITEM
  // A stop word holds the link until the script has released that segment. An item's gap is the number of
  // idle cycles before it is offered.
  task automatic advance(input int link, output logic valid, output logic [31:0] data);
    valid = 1'b0;
    data = '0;
    forever begin
      if (kind_of(link) == KIND_STOP && value_of(link) <= int'(released[16*link +: 16])) begin
        pointer[link] = pointer[link] + 1;
        armed[link] = 1'b0;
      end else if (kind_of(link) == KIND_ITEM) begin
        if (!armed[link]) begin
          armed[link] = 1'b1;
          delay[link] = int'(stream[pointer[link]][47:32]);
        end
        if (delay[link] == 0) begin
          valid = 1'b1;
          data = stream[pointer[link]][31:0];
        end else begin
          delay[link] = delay[link] - 1;
        end
        return;
      end else begin
        return;
      end
    end
  endtask

  // A core reset drops every item the script has released so far.
  task automatic abandon(input int link);
    forever begin
      if (kind_of(link) == KIND_ITEM) begin
        pointer[link] = pointer[link] + 1;
      end else if (kind_of(link) == KIND_STOP && value_of(link) <= int'(released[16*link +: 16])) begin
        pointer[link] = pointer[link] + 1;
      end else begin
        armed[link] = 1'b0;
        return;
      end
    end
  endtask

  always @(posedge core_clk) begin
    logic valid;
    logic [31:0] data;
    logic all_idle;
    int taken;
    all_idle = 1'b1;
    taken = 0;
    for (int k = 0; k < LINKS; k++) begin
      valid = hit_valid[k];
      data = hit_data[32*k +: 32];
      if (abandons != abandons_seen) begin
        abandon(k);
        valid = 1'b0;
      end else if (hit_valid[k] && ready_sampled[k]) begin
        taken++;
        pointer[k] = pointer[k] + 1;
        armed[k] = 1'b0;
        advance(k, valid, data);
      end else if (!hit_valid[k]) begin
        advance(k, valid, data);
      end
      hit_valid[k] <= valid;
      hit_data[32*k +: 32] <= data;
      if (valid || kind_of(k) == KIND_ITEM) begin
        all_idle = 1'b0;
      end
      if (kind_of(k) == KIND_STOP && value_of(k) <= int'(released[16*k +: 16])) begin
        all_idle = 1'b0;
      end
    end
    abandons_seen <= abandons;
    transfers <= transfers + 64'(taken);
    idle <= all_idle;
  end

endmodule
