// Execution reports: a two-entry buffer, the report queue and the report port.
// The engine offers up to two reports at the end of an A cycle. One report a slot goes to the
// writer, which stores it in the queue as two 64-bit words over the next B and A cycles; a second
// report waits in the buffer and is taken in a later slot that offers fewer. The reader takes
// reports out of the queue two words at a time into a two-place output stage.
module llme_report
  import llme_pkg::*;
  import llme_engine_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic port_enable,
  input  logic phase_b,
  input  logic [RPT_TIME_W-1:0] time_low,

  // From the engine, in A cycles
  input  logic [1:0] report_valid,
  input  logic [127:0] report_first,
  input  logic [127:0] report_second,

  // Room, for the arbiter
  output logic [1:0] report_level,
  output logic [5:0] report_free,

  // Report port
  output logic rpt_valid,
  output logic [127:0] rpt_data,
  input  logic rpt_ready
);

  localparam int SLOT_W = $clog2(REPORT_QUEUE);

  // Time stamp
  logic [127:0] stamped_first;
  logic [127:0] stamped_second;

  always_comb begin
    stamped_first = report_first;
    stamped_first[RPT_TIME_LSB +: RPT_TIME_W] = time_low;
    stamped_second = report_second;
    stamped_second[RPT_TIME_LSB +: RPT_TIME_W] = time_low;
  end

  // Buffer and writer
  // The older buffered reports go first, then the new ones in the order given. The arbiter
  // keeps the total within the writer and the two buffer entries.
  logic [127:0] buffered [REPORT_BUFFER];
  logic [1:0] buffered_count;
  logic writer_busy;
  logic [127:0] writer_report;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W:0] queue_count;
  logic [SLOT_W:0] queue_readable;

  logic [127:0] waiting [4];
  logic [2:0] waiting_count;
  logic take;
  logic pushing;

  assign pushing = ~phase_b;

  always_comb begin
    waiting[0] = buffered[0];
    waiting[1] = buffered[1];
    waiting[2] = stamped_first;
    waiting[3] = stamped_second;
    if (buffered_count == 2'd0) begin
      waiting[0] = stamped_first;
      waiting[1] = stamped_second;
    end else if (buffered_count == 2'd1) begin
      waiting[1] = stamped_first;
      waiting[2] = stamped_second;
    end
    waiting_count = 3'(buffered_count) + 3'(report_valid[0]) + 3'(report_valid[1]);
  end

  assign take = pushing & (waiting_count != '0) & (queue_count < (SLOT_W+1)'(REPORT_QUEUE));

  logic buffer_clk;

  llme_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(pushing),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (take) begin
      writer_report <= waiting[0];
      buffered[0] <= waiting[1];
      buffered[1] <= waiting[2];
    end else begin
      buffered[0] <= waiting[0];
      buffered[1] <= waiting[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffered_count <= '0;
      writer_busy <= 1'b0;
    end else if (pushing) begin
      buffered_count <= 2'(waiting_count - 3'(take));
      writer_busy <= take;
    end
  end

  // Queue write, word 0 in the B cycle and word 1 in the A cycle
  logic write_enable;
  logic [5:0] write_addr;
  logic [63:0] write_data;

  assign write_enable = writer_busy;
  assign write_addr = {write_slot, ~phase_b};
  assign write_data = phase_b ? writer_report[63:0] : writer_report[127:64];

  // Queue read, word 0 then word 1
  logic read_start;
  logic read_second;
  logic read_complete;
  logic [SLOT_W-1:0] read_slot;
  logic read_enable;
  logic [5:0] read_addr;
  logic [63:0] read_data;
  logic [63:0] read_low;
  logic [1:0] out_count;
  logic [2:0] out_committed;

  assign out_committed = 3'(out_count) + 3'(read_second) + 3'(read_complete);
  assign read_start = (queue_readable != '0) & ~read_second & (out_committed < 3'd2);
  assign read_enable = read_start | read_second;
  assign read_addr = {read_slot, read_second};

  llme_rf_64x64 u_report_queue (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  logic read_low_clk;

  llme_clock_gate u_read_low_gate (
    .clk(clk),
    .enable(read_second),
    .test_enable(scan_en),
    .gated_clk(read_low_clk)
  );

  always_ff @(posedge read_low_clk) begin
    read_low <= read_data;
  end

  // Queue counts
  logic write_done;
  logic read_done;

  assign write_done = writer_busy & ~phase_b;
  assign read_done = read_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      queue_count <= '0;
      queue_readable <= '0;
      read_second <= 1'b0;
      read_complete <= 1'b0;
    end else begin
      if (write_done) begin
        write_slot <= write_slot + 1'b1;
      end
      if (read_done) begin
        read_slot <= read_slot + 1'b1;
      end
      queue_count <= queue_count + (SLOT_W+1)'(take) - (SLOT_W+1)'(read_done);
      queue_readable <= queue_readable + (SLOT_W+1)'(write_done) - (SLOT_W+1)'(read_start);
      read_second <= read_start;
      read_complete <= read_second;
    end
  end

  // Output stage, place 0 drives the port
  logic [127:0] out_report [2];
  logic out_valid;
  logic out_pop;
  logic [1:0] out_count_next;

  assign out_pop = out_valid & rpt_ready;
  assign out_count_next = out_count + 2'(read_complete) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
      out_valid <= 1'b0;
    end else begin
      out_count <= out_count_next;
      out_valid <= out_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_complete && (out_count - 2'(out_pop)) == 2'd0) begin
      out_report[0] <= {read_data, read_low};
    end else if (out_pop) begin
      out_report[0] <= out_report[1];
    end
    if (read_complete && (out_count - 2'(out_pop)) == 2'd1) begin
      out_report[1] <= {read_data, read_low};
    end
  end

  assign rpt_valid = out_valid & port_enable;
  assign rpt_data = out_report[0];

  // Room
  logic [1:0] buffered_next;
  logic [SLOT_W:0] queue_next;

  assign buffered_next = pushing ? 2'(waiting_count - 3'(take)) : buffered_count;
  assign queue_next = queue_count + (SLOT_W+1)'(take) - (SLOT_W+1)'(read_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      report_level <= '0;
      report_free <= 6'(REPORT_QUEUE + REPORT_BUFFER);
    end else begin
      report_level <= buffered_next;
      report_free <= 6'(REPORT_QUEUE + REPORT_BUFFER) - 6'(queue_next) - 6'(buffered_next);
    end
  end

  // Checks
  // The counts keep their start values until the first reset and may be past the bound, so the
  // check waits for a clock edge in reset. The flag is cleared by its own process rather than left
  // to the start state, because an all-ones start would otherwise arm it before any reset.
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    @(posedge clk iff rst);
    reset_seen = 1'b1;
  end

  buffer_bound: assert property (@(posedge clk) disable iff (rst || !reset_seen)
                                 !(pushing && (waiting_count - 3'(take)) > 3'(REPORT_BUFFER)));
`endif

endmodule
