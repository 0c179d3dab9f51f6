`timescale 1ns/1ps
module tas_tb_track_source
  import tas_tb_pkg::*;
(
  input  logic core_clk,
  input  logic trk_ready,
  output logic [63:0] trk_data,
  output logic trk_valid,
  input  logic [15:0] released,
  input  logic [15:0] abandons,
  input  logic [63:0] hit_transfers,
  output logic idle,
  output logic [31:0] transfers
);

  logic [83:0] stream [0:TRACK_WORDS-1];
  int pointer;
  int delay;
  logic armed;
  logic ready_sampled;
  logic [15:0] abandons_seen;

  initial begin
    string name;
    name = {case_prefix(), ".tracks"};
    for (int k = 0; k < TRACK_WORDS; k++) begin
      stream[k] = 84'd0;
    end
    $readmemh(name, stream);
    if (stream[0][83:80] != 4'(KIND_STOP) && stream[0][83:80] != 4'(KIND_END)) begin
      $display("BENCH FAIL cannot read %s", name);
      $finish;
    end
    pointer = 0;
    delay = 0;
    armed = 1'b0;
    ready_sampled = 1'b0;
    abandons_seen = '0;
    trk_valid = 1'b0;
    trk_data = '0;
    transfers = 0;
    idle = 1'b1;
  end

  always @(negedge core_clk) begin
    ready_sampled = trk_ready;
  end

  function automatic int kind_now();
    return int'(stream[pointer][83:80]);
  endfunction

  function automatic int value_now();
    return int'(stream[pointer][31:0]);
  endfunction

  // A pacing word holds the tracks behind it until the links have made that many transfers in all.
  function automatic logic paced_now();
    return kind_now() == KIND_AFTER_HITS && hit_transfers >= stream[pointer][63:0];
  endfunction

  task automatic advance(output logic valid, output logic [63:0] data);
    valid = 1'b0;
    data = '0;
    forever begin
      if ((kind_now() == KIND_STOP && value_now() <= int'(released)) || paced_now()) begin
        pointer = pointer + 1;
        armed = 1'b0;
      end else if (kind_now() == KIND_ITEM) begin
        if (!armed) begin
          armed = 1'b1;
          delay = int'(stream[pointer][79:64]);
        end
        if (delay == 0) begin
          valid = 1'b1;
          data = stream[pointer][63:0];
        end else begin
          delay = delay - 1;
        end
        return;
      end else begin
        return;
      end
    end
  endtask

  always @(posedge core_clk) begin
    logic valid;
    logic [63:0] data;
    valid = trk_valid;
    data = trk_data;
    if (abandons != abandons_seen) begin
      while (kind_now() == KIND_ITEM || kind_now() == KIND_AFTER_HITS
             || (kind_now() == KIND_STOP && value_now() <= int'(released))) begin
        pointer = pointer + 1;
      end
      armed = 1'b0;
      valid = 1'b0;
    end else if (trk_valid && ready_sampled) begin
      transfers <= transfers + 1;
      pointer = pointer + 1;
      armed = 1'b0;
      advance(valid, data);
    end else if (!trk_valid) begin
      advance(valid, data);
    end
    trk_valid <= valid;
    trk_data <= data;
    abandons_seen <= abandons;
    idle <= !valid && kind_now() != KIND_ITEM && kind_now() != KIND_AFTER_HITS
            && !(kind_now() == KIND_STOP && value_now() <= int'(released));
  end

endmodule
