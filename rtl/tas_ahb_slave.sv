// AHB-Lite slave: address decode, responses and the registers of the ahb_clk domain.
module tas_ahb_slave
  import tas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                            // synchronized reset of the slave
  input  logic pin_rst_n,                        // the reset pin itself, for the transfer flag

  // AHB-LITE
  input  logic sel,
  input  logic [11:0] addr,
  input  logic [1:0] trans,
  input  logic write,
  input  logic [2:0] size,
  input  logic [31:0] wdata,
  input  logic ready,
  output logic readyout,
  output logic resp,
  output logic [31:0] rdata,

  // CORE STATE
  input  logic core_running,                     // synchronized to clk
  input  logic config_current,

  // CONFIGURATION
  output logic [LINKS-1:0] link_enable,
  output logic [15:0] link_timeout,
  output logic config_written,

  // CONTROL
  output logic control_write,
  output logic [1:0] control_bits,

  // SNAPSHOT READ
  output logic read_waiting,
  output logic [7:0] read_word,
  input  logic read_done,
  input  logic [31:0] snapshot_data
);

  // REGISTER MAP (word addresses)
  localparam logic [7:0] ID_WORD = 8'h00;
  localparam logic [7:0] LINK_ENABLE_WORD = 8'h01;
  localparam logic [7:0] LINK_TIMEOUT_WORD = 8'h02;
  localparam logic [7:0] CONTROL_WORD = 8'h03;
  localparam logic [7:0] STATUS_WORD = 8'h04;
  localparam logic [7:0] LINK_SILENT_WORD = 8'h05;
  localparam logic [7:0] TRACK_LEVEL_WORD = 8'h06;
  localparam logic [7:0] LINK_HITS_WORD = 8'h40;  // 32 words
  localparam logic [7:0] SECTOR_WORD = 8'h60;     // 8 words a sector, 5 used
  localparam logic [7:0] TRACK_WORD = 8'h80;      // 5 words

  localparam logic [31:0] ID_VALUE = 32'h7A50_0110;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum logic [1:0] {
    START,                                       // idle, or the first cycle of a data phase
    ERROR_END,                                   // second cycle of ERROR
    WAITING,                                     // a snapshot read holds the bus
    READ_DONE                                    // the snapshot is on rdata
  } response_t;

  response_t state;
  logic phase_valid;
  logic phase_write;
  logic phase_word_access;
  logic [7:0] phase_word;

  logic ahb_register;
  logic snapshot_register;
  logic core_register;
  logic refused;
  logic released;
  logic held;
  logic starting;
  logic taken_read;
  logic taken_write;
  logic snapshot_read;

  // ADDRESS PHASE
  // The transfer flag is cleared by the reset pin itself, so that a master released by the
  // same reset can start in the first cycle after it. The data phase of such a transfer waits
  // until the rest of the slave has left reset. The pin is released
  // synchronously to clk, and its recovery to this flop is timed from the pin's input delay.
  // The address, direction and size flops have no reset: they are read only with the flag set.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      phase_valid <= 1'b0;
    end else if (ready) begin
      phase_valid <= sel & trans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      phase_write <= write;
      phase_word <= addr[9:2];
      phase_word_access <= (size == SIZE_WORD) & (addr[1:0] == 2'b00) & (addr[11:10] == 2'b00);
    end
  end

  // RESET RELEASE
  // One cycle after the synchronized reset, from a flop, so that the outputs depend on the
  // reset only through flops: in the logic, the test-mode reset select gave a path from the
  // reset pin to the outputs that case analysis did not break.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // A transfer taken before the release waits for it.
  assign held = phase_valid & ~released;

  // DECODE
  assign ahb_register = (phase_word == ID_WORD)
                      | (phase_word == LINK_ENABLE_WORD)
                      | (phase_word == LINK_TIMEOUT_WORD)
                      | (phase_word == STATUS_WORD);
  assign snapshot_register = (phase_word == LINK_SILENT_WORD)
                           | (phase_word == TRACK_LEVEL_WORD)
                           | (phase_word[7:5] == LINK_HITS_WORD[7:5])
                           | ((phase_word[7:5] == SECTOR_WORD[7:5]) & (phase_word[2:0] < 3'd5))
                           | ((phase_word[7:3] == TRACK_WORD[7:3]) & (phase_word[2:0] < 3'd5));
  assign core_register = (phase_word == CONTROL_WORD) | snapshot_register;
  assign refused = ~phase_word_access | ~(ahb_register | core_register) | (core_register & ~core_running);

  assign starting = released & (state == START) & phase_valid;
  assign taken_read = starting & ~refused & ~phase_write;
  assign taken_write = starting & ~refused & phase_write;
  assign snapshot_read = taken_read & snapshot_register;

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
    end else begin
      case (state)
        START: begin
          if (starting & refused) begin
            state <= ERROR_END;
          end else if (snapshot_read) begin
            state <= WAITING;
          end
        end
        ERROR_END: begin
          state <= START;
        end
        WAITING: begin
          if (read_done) begin
            state <= READ_DONE;
          end else if (!core_running) begin
            state <= ERROR_END;
          end
        end
        READ_DONE: begin
          state <= START;
        end
      endcase
    end
  end

  // A core reset during the wait turns that cycle into the first cycle of ERROR.
  assign readyout = (state == ERROR_END) | (state == READ_DONE)
                  | ((state == START) & ~held & ~(starting & (refused | snapshot_read)));
  assign resp = (state == ERROR_END) | (starting & refused) | ((state == WAITING) & ~read_done & ~core_running);

  assign read_waiting = snapshot_read | (state == WAITING);
  assign read_word = phase_word;

  // AHB-SIDE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= LINK_ENABLE_RESET;
      link_timeout <= LINK_TIMEOUT_RESET;
    end else begin
      if (taken_write & (phase_word == LINK_ENABLE_WORD)) begin
        link_enable <= wdata;
      end
      if (taken_write & (phase_word == LINK_TIMEOUT_WORD)) begin
        link_timeout <= wdata[15:0];
      end
    end
  end

  assign config_written = taken_write & ((phase_word == LINK_ENABLE_WORD) | (phase_word == LINK_TIMEOUT_WORD));
  assign control_write = taken_write & (phase_word == CONTROL_WORD);
  assign control_bits = wdata[1:0];

  // READ DATA
  always_comb begin
    rdata = '0;
    if (taken_read & (phase_word == ID_WORD)) begin
      rdata = rdata | ID_VALUE;
    end
    if (taken_read & (phase_word == LINK_ENABLE_WORD)) begin
      rdata = rdata | link_enable;
    end
    if (taken_read & (phase_word == LINK_TIMEOUT_WORD)) begin
      rdata = rdata | 32'(link_timeout);
    end
    if (taken_read & (phase_word == STATUS_WORD)) begin
      rdata = rdata | 32'({config_current, core_running});
    end
    if (state == READ_DONE) begin
      rdata = rdata | snapshot_data;
    end
  end

endmodule
