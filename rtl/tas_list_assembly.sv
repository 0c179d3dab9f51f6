// List assembly: close reports per slot, list reads from each sector in turn, and packing across sectors.
module tas_list_assembly
  import tas_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // NEW LIST
  input  logic allocate,
  input  logic [SLOT_BITS-1:0] allocate_slot,
  input  logic [TAG_BITS-1:0] allocate_tag,
  input  logic [BAR_BITS-1:0] allocate_bar,
  input  logic [TIME_BITS-1:0] allocate_start,
  input  logic allocate_late,
  input  logic allocate_retired,

  // CLOSE REPORTS, REGISTERED AT THE TOP
  input  logic [SECTORS-1:0] close_valid,
  input  logic [SECTORS-1:0][SLOT_BITS-1:0] close_slot,
  input  logic [SECTORS-1:0][COUNT_BITS-1:0] close_count,
  input  logic [SECTORS-1:0] close_overflow,
  input  logic [SECTORS-1:0] close_late,

  // LIST READS
  output logic [SECTORS-1:0] rd_valid,
  output logic [SECTORS-1:0][SLOT_BITS-1:0] rd_slot,
  output logic [SECTORS-1:0][3:0] rd_beat,
  input  logic [SECTORS-1:0][2*HIT_BITS-1:0] rd_data,

  // SLOT STATE
  output logic slot_freed,                       // the oldest list has left for the output buffer
  output logic oldest_closed,                    // with the close reports of this cycle

  // EVENTS
  output logic evt_track_late,

  // OUTPUT BUFFER
  input  logic beat_read,                        // a beat left the output memory
  output logic write_valid,
  output logic [63:0] write_data
);

  localparam int BEAT_BITS = $clog2(PHOTONS_PER_SLOT / 2);
  localparam int TOTAL_BITS = 8;                 // 0 to 128 photons
  localparam int LIST_BEAT_BITS = 7;             // 1 to 65 beats
  localparam int USED_BITS = 9;                  // 0 to 256 beats
  localparam int READ_LATENCY = 4;               // rd_valid out to rd_data in the capture register
  localparam int SECTOR_BITS = $clog2(SECTORS);
  localparam logic [USED_BITS-1:0] OUTPUT_BEATS = USED_BITS'(OUTPUT_DEPTH);

  // NEW LIST REGISTER
  // The release decision is the longest path of the top, so it loads this one register
  // and the slot store is written from here a cycle later.
  logic new_list;
  logic new_clk;
  logic [SLOT_BITS-1:0] new_slot;
  logic [TAG_BITS-1:0] new_tag;
  logic [BAR_BITS-1:0] new_bar;
  logic [TIME_BITS-1:0] new_start;
  logic new_late;
  logic new_retired;

  tas_clock_gate u_new_gate (
    .clk(core_clk),
    .enable(allocate),
    .scan_en(scan_en),
    .gated_clk(new_clk)
  );

  always_ff @(posedge new_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      new_slot <= '0;
      new_tag <= '0;
      new_bar <= '0;
      new_start <= '0;
      new_late <= 1'b0;
      new_retired <= 1'b0;
    end else begin
      new_slot <= allocate_slot;
      new_tag <= allocate_tag;
      new_bar <= allocate_bar;
      new_start <= allocate_start;
      new_late <= allocate_late;
      new_retired <= allocate_retired;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      new_list <= 1'b0;
    end else begin
      new_list <= allocate;
    end
  end

  // SLOT STORE
  logic [TAG_BITS-1:0] slot_tag [SLOTS];
  logic [BAR_BITS-1:0] slot_bar [SLOTS];
  logic [TIME_BITS-1:0] slot_start [SLOTS];
  logic [SLOTS-1:0] slot_late;
  logic [COUNT_BITS+1:0] slot_report [SLOTS][SECTORS];  // late, overflow and count of each sector
  logic [SECTORS-1:0] slot_closed [SLOTS];
  logic [SLOTS-1:0] slot_closed_all;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic allocate_here;
    logic header_clk;
    logic [SECTORS-1:0] close_here;
    logic [TAG_BITS-1:0] tag;
    logic [BAR_BITS-1:0] bar;
    logic [TIME_BITS-1:0] start;
    logic late;

    assign allocate_here = new_list & (new_slot == SLOT_BITS'(i));

    tas_clock_gate u_header_gate (
      .clk(core_clk),
      .enable(allocate_here),
      .scan_en(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tag <= '0;
        bar <= '0;
        start <= '0;
        late <= 1'b0;
      end else begin
        tag <= new_tag;
        bar <= new_bar;
        start <= new_start;
        late <= new_late;
      end
    end

    assign slot_tag[i] = tag;
    assign slot_bar[i] = bar;
    assign slot_start[i] = start;
    assign slot_late[i] = late;

    for (genvar s = 0; s < SECTORS; s++) begin : gen_sector
      logic report_clk;
      logic [COUNT_BITS+1:0] report;

      assign close_here[s] = close_valid[s] & (close_slot[s] == SLOT_BITS'(i));

      tas_clock_gate u_report_gate (
        .clk(core_clk),
        .enable(allocate_here | close_here[s]),
        .scan_en(scan_en),
        .gated_clk(report_clk)
      );

      // cleared when the slot is allocated, so a retired track reads 0 photons
      always_ff @(posedge report_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          report <= '0;
        end else if (close_here[s]) begin
          report <= {close_late[s], close_overflow[s], close_count[s]};
        end else begin
          report <= '0;
        end
      end

      assign slot_report[i][s] = report;
    end

    // a free slot reads as closed everywhere
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slot_closed[i] <= '1;
      end else if (allocate_here) begin
        slot_closed[i] <= {SECTORS{new_retired}};
      end else begin
        slot_closed[i] <= slot_closed[i] | close_here;
      end
    end

    assign slot_closed_all[i] = &slot_closed[i];
  end

  // FETCH
  // The next list closed in every sector is summed up ahead of its turn.
  logic [SLOT_BITS-1:0] fetch_pointer;
  logic [SLOT_BITS:0] pending;                   // allocated and not yet fetched
  logic fetch;
  logic promote;
  logic next_valid;
  logic [COUNT_BITS-1:0] fetch_count [SECTORS];
  logic [SECTORS-1:0] fetch_overflow;
  logic [SECTORS-1:0] fetch_late;
  logic [TOTAL_BITS-1:0] fetch_total;
  logic [LIST_BEAT_BITS-1:0] fetch_list_beats;
  logic [SECTORS-1:0] fetch_nonempty;
  logic [SECTORS-1:0] fetch_odd;
  logic [BEAT_BITS-1:0] fetch_last_beat [SECTORS];

  assign fetch = (pending != '0) & slot_closed_all[fetch_pointer] & (~next_valid | promote);

  always_comb begin
    fetch_total = '0;
    for (int s = 0; s < SECTORS; s++) begin
      fetch_count[s] = slot_report[fetch_pointer][s][COUNT_BITS-1:0];
      fetch_overflow[s] = slot_report[fetch_pointer][s][COUNT_BITS];
      fetch_late[s] = slot_report[fetch_pointer][s][COUNT_BITS+1];
      fetch_nonempty[s] = fetch_count[s] != '0;
      fetch_odd[s] = fetch_count[s][0];
      fetch_last_beat[s] = BEAT_BITS'(fetch_count[s][COUNT_BITS-1:1] - {{(COUNT_BITS-2){1'b0}}, ~fetch_count[s][0]});
      fetch_total = fetch_total + TOTAL_BITS'(fetch_count[s]);
    end
  end

  // one header beat and half the photons, rounded up
  assign fetch_list_beats = LIST_BEAT_BITS'(fetch_total[TOTAL_BITS-1:1]) + LIST_BEAT_BITS'(fetch_total[0]) + 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_pointer <= '0;
    end else if (fetch) begin
      fetch_pointer <= fetch_pointer + 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else if (new_list & ~fetch) begin
      pending <= pending + 1'b1;
    end else if (~new_list & fetch) begin
      pending <= pending - 1'b1;
    end
  end

  // NEXT LIST
  logic next_clk;
  logic [SLOT_BITS-1:0] next_slot;
  logic [SECTORS-1:0] next_nonempty;
  logic [SECTORS-1:0] next_odd;
  logic [BEAT_BITS-1:0] next_last_beat [SECTORS];
  logic [TOTAL_BITS-1:0] next_total;
  logic next_overflow;
  logic next_late;
  logic [LIST_BEAT_BITS-1:0] next_list_beats;    // header and photon beats

  tas_clock_gate u_next_gate (
    .clk(core_clk),
    .enable(fetch),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_slot <= '0;
      next_nonempty <= '0;
      next_odd <= '0;
      for (int s = 0; s < SECTORS; s++) begin
        next_last_beat[s] <= '0;
      end
      next_total <= '0;
      next_overflow <= 1'b0;
      next_late <= 1'b0;
      next_list_beats <= '0;
    end else begin
      next_slot <= fetch_pointer;
      next_nonempty <= fetch_nonempty;
      next_odd <= fetch_odd;
      for (int s = 0; s < SECTORS; s++) begin
        next_last_beat[s] <= fetch_last_beat[s];
      end
      next_total <= fetch_total;
      next_overflow <= |fetch_overflow;
      next_late <= slot_late[fetch_pointer] | (|fetch_late);
      next_list_beats <= fetch_list_beats;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= fetch | (next_valid & ~promote);
    end
  end

  // OUTPUT SPACE
  // A list starts only when the output memory has room for all of its beats, so
  // nothing between the sector reads and the memory ever waits.
  logic [USED_BITS-1:0] output_used;             // beats promised to the output memory
  logic space_available;

  assign space_available = ({2'b0, next_list_beats} + output_used) <= OUTPUT_BEATS;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      output_used <= '0;
    end else begin
      output_used <= output_used + (promote ? {2'b0, next_list_beats} : '0) - {{(USED_BITS-1){1'b0}}, beat_read};
    end
  end

  // CURRENT LIST
  logic current_clk;
  logic current_active;
  logic current_header;                          // the header is the next request
  logic [SECTOR_BITS-1:0] current_sector;
  logic [BEAT_BITS-1:0] current_beat;
  logic [SLOT_BITS-1:0] current_slot;
  logic [SECTORS-1:0] current_nonempty;
  logic [SECTORS-1:0] current_odd;
  logic [BEAT_BITS-1:0] current_last_beat [SECTORS];
  logic [TOTAL_BITS-1:0] current_total;
  logic current_overflow;
  logic current_late;
  logic current_done;
  logic issue_header;
  logic issue_read;
  logic sector_end;
  logic read_two;
  logic [SECTORS-1:0] later_nonempty;
  logic [SECTOR_BITS-1:0] first_nonempty;
  logic [SECTOR_BITS-1:0] first_later;

  assign promote = next_valid & (~current_active | current_done) & space_available;

  tas_clock_gate u_current_gate (
    .clk(core_clk),
    .enable(promote),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_slot <= '0;
      current_nonempty <= '0;
      current_odd <= '0;
      for (int s = 0; s < SECTORS; s++) begin
        current_last_beat[s] <= '0;
      end
      current_total <= '0;
      current_overflow <= 1'b0;
      current_late <= 1'b0;
    end else begin
      current_slot <= next_slot;
      current_nonempty <= next_nonempty;
      current_odd <= next_odd;
      for (int s = 0; s < SECTORS; s++) begin
        current_last_beat[s] <= next_last_beat[s];
      end
      current_total <= next_total;
      current_overflow <= next_overflow;
      current_late <= next_late;
    end
  end

  always_comb begin
    later_nonempty = '0;
    for (int s = 0; s < SECTORS; s++) begin
      later_nonempty[s] = current_nonempty[s] & (SECTOR_BITS'(s) > current_sector);
    end
    first_nonempty = '0;
    first_later = '0;
    for (int s = SECTORS - 1; s >= 0; s--) begin
      if (current_nonempty[s]) begin
        first_nonempty = SECTOR_BITS'(s);
      end
      if (later_nonempty[s]) begin
        first_later = SECTOR_BITS'(s);
      end
    end
  end

  assign issue_header = current_active & current_header;
  assign issue_read = current_active & ~current_header;
  assign sector_end = current_beat == current_last_beat[current_sector];
  assign read_two = ~(sector_end & current_odd[current_sector]);
  assign current_done = issue_header ? ~|current_nonempty : (issue_read & sector_end & ~|later_nonempty);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_active <= 1'b0;
      current_header <= 1'b0;
      current_sector <= '0;
      current_beat <= '0;
    end else if (promote) begin
      current_active <= 1'b1;
      current_header <= 1'b1;
      current_sector <= '0;
      current_beat <= '0;
    end else if (current_done) begin
      current_active <= 1'b0;
    end else if (issue_header) begin
      current_header <= 1'b0;
      current_sector <= first_nonempty;
      current_beat <= '0;
    end else if (issue_read & sector_end) begin
      current_sector <= first_later;
      current_beat <= '0;
    end else if (issue_read) begin
      current_beat <= current_beat + 1'b1;
    end
  end

  // READ REQUESTS
  for (genvar s = 0; s < SECTORS; s++) begin : gen_read
    logic request_here;
    logic request_clk;
    logic [SLOT_BITS-1:0] slot;
    logic [BEAT_BITS-1:0] beat;

    assign request_here = issue_read & (current_sector == SECTOR_BITS'(s));

    tas_clock_gate u_request_gate (
      .clk(core_clk),
      .enable(request_here),
      .scan_en(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slot <= '0;
        beat <= '0;
      end else begin
        slot <= current_slot;
        beat <= current_beat;
      end
    end

    assign rd_slot[s] = slot;
    assign rd_beat[s] = beat;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rd_valid[s] <= 1'b0;
      end else begin
        rd_valid[s] <= request_here;
      end
    end
  end

  // REQUEST LINE
  // Headers and reads travel in one line, so a header reaches the packing stage in its
  // place in front of the photons of its list.
  typedef struct packed {
    logic valid;
    logic header;
    logic last;                                  // final request of the list
    logic two;                                   // both photons of the read are used
    logic [SECTOR_BITS-1:0] sector;
    logic [SLOT_BITS-1:0] slot;
    logic [TOTAL_BITS-1:0] total;
    logic overflow;
    logic late;
  } request_t;

  request_t request_line [READ_LATENCY+1];
  request_t arrival;

  // The line shifts while a request enters it or is still in it; an empty line holds.
  logic [READ_LATENCY:0] line_valid;
  logic line_clk;

  for (genvar k = 0; k <= READ_LATENCY; k++) begin : gen_line_valid
    assign line_valid[k] = request_line[k].valid;
  end

  tas_clock_gate u_line_gate (
    .clk(core_clk),
    .enable(current_active | (|line_valid) | ~core_rst_n),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k <= READ_LATENCY; k++) begin
        request_line[k] <= '0;
      end
    end else begin
      request_line[0].valid <= current_active;
      request_line[0].header <= current_header;
      request_line[0].last <= current_done;
      request_line[0].two <= read_two;
      request_line[0].sector <= current_sector;
      request_line[0].slot <= current_slot;
      request_line[0].total <= current_total;
      request_line[0].overflow <= current_overflow;
      request_line[0].late <= current_late;
      for (int k = 1; k <= READ_LATENCY; k++) begin
        request_line[k] <= request_line[k-1];
      end
    end
  end

  assign arrival = request_line[READ_LATENCY];

  // CAPTURE
  logic [2*HIT_BITS-1:0] capture [SECTORS];

  for (genvar s = 0; s < SECTORS; s++) begin : gen_capture
    logic capture_clk;
    logic capture_here;
    logic [2*HIT_BITS-1:0] data;

    assign capture_here = request_line[READ_LATENCY-1].valid
                        & ~request_line[READ_LATENCY-1].header
                        & (request_line[READ_LATENCY-1].sector == SECTOR_BITS'(s));

    tas_clock_gate u_capture_gate (
      .clk(core_clk),
      .enable(capture_here),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        data <= '0;
      end else begin
        data <= rd_data[s];
      end
    end

    assign capture[s] = data;
  end

  // PACKING
  // A photon left over from an odd sector waits in the carry register for the next one.
  // The last read of a list can make two beats, so two beats are queued in front of the
  // memory. A list that makes two beats in its last cycle made none in an earlier one,
  // so two places are always enough.
  logic [2*HIT_BITS-1:0] picked;
  logic [HIT_BITS-1:0] photon_low;
  logic [HIT_BITS-1:0] photon_high;
  logic [63:0] header_word;
  logic carry_clk;
  logic carry_valid;
  logic carry_load;
  logic carry_valid_next;
  logic [HIT_BITS-1:0] carry_photon;
  logic [HIT_BITS-1:0] carry_photon_next;
  logic first_valid;
  logic [63:0] first_word;
  logic second_valid;
  logic [63:0] second_word;

  assign picked = capture[arrival.sector];
  assign photon_low = picked[HIT_BITS-1:0];
  assign photon_high = picked[2*HIT_BITS-1:HIT_BITS];
  assign header_word = {slot_tag[arrival.slot], slot_bar[arrival.slot], arrival.total, arrival.overflow,
                        arrival.late, 10'd0, slot_start[arrival.slot]};

  always_comb begin
    first_valid = 1'b0;
    first_word = {photon_high, photon_low};
    second_valid = 1'b0;
    second_word = {EMPTY_PHOTON, photon_high};
    carry_load = 1'b0;
    carry_photon_next = photon_low;
    carry_valid_next = carry_valid;
    if (arrival.valid & arrival.header) begin
      first_valid = 1'b1;
      first_word = header_word;
    end else if (arrival.valid & ~carry_valid) begin
      if (arrival.two) begin
        first_valid = 1'b1;
      end else if (arrival.last) begin
        first_valid = 1'b1;
        first_word = {EMPTY_PHOTON, photon_low};
      end else begin
        carry_load = 1'b1;
        carry_valid_next = 1'b1;
      end
    end else if (arrival.valid) begin
      first_valid = 1'b1;
      first_word = {photon_low, carry_photon};
      carry_valid_next = 1'b0;
      if (arrival.two & arrival.last) begin
        second_valid = 1'b1;
      end else if (arrival.two) begin
        carry_load = 1'b1;
        carry_photon_next = photon_high;
        carry_valid_next = 1'b1;
      end
    end
  end

  tas_clock_gate u_carry_gate (
    .clk(core_clk),
    .enable(carry_load),
    .scan_en(scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carry_photon <= '0;
    end else begin
      carry_photon <= carry_photon_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= carry_valid_next;
    end
  end

  // WRITE QUEUE
  // The head is written into the memory in every cycle that it is valid.
  logic head_valid;
  logic [63:0] head_word;
  logic tail_valid;
  logic [63:0] tail_word;
  logic head_clk;
  logic tail_clk;

  tas_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(tail_valid | first_valid),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  tas_clock_gate u_tail_gate (
    .clk(core_clk),
    .enable(first_valid),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_word <= '0;
    end else if (tail_valid) begin
      head_word <= tail_word;
    end else begin
      head_word <= first_word;
    end
  end

  always_ff @(posedge tail_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail_word <= '0;
    end else if (tail_valid) begin
      tail_word <= first_word;
    end else begin
      tail_word <= second_word;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid | first_valid;
      tail_valid <= tail_valid ? first_valid : second_valid;
    end
  end

  assign write_valid = head_valid;
  assign write_data = head_word;

  // SLOT RELEASE
  logic [SLOT_BITS-1:0] oldest_slot;

  assign slot_freed = arrival.valid & arrival.last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      oldest_slot <= '0;
    end else if (slot_freed) begin
      oldest_slot <= oldest_slot + 1'b1;
    end
  end

  // The second hold rule frees an entry in the cycle that its last close report arrives,
  // so the third takes that report in the same cycle and the two hand over without a gap.
  logic [SECTORS-1:0] oldest_closing;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      oldest_closing[s] = close_valid[s] & (close_slot[s] == oldest_slot);
    end
  end

  assign oldest_closed = &(slot_closed[oldest_slot] | oldest_closing);

  // LATE LISTS
  // A list is late once it is closed everywhere, as a sector's report can make it so.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_track_late <= 1'b0;
    end else begin
      evt_track_late <= fetch & (slot_late[fetch_pointer] | (|fetch_late));
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // armed by the first reset, as a simulation may start from any state
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (core_rst_n && checks_armed) begin
      write_queue_room : assert (!(tail_valid && second_valid));
      carry_empty_at_header : assert (!(arrival.valid && arrival.header && carry_valid));
    end
  end
`endif

endmodule
