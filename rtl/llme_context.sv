// Taker contexts and their allocation.
// A context is read in the B cycle before the slot that needs it, addressed by the record as it
// leaves the record memory, and registered at the end of the next A cycle. A slot's write is held
// and stored in the A cycle after the slot, so only the slot just before can be newer than the
// memory word, and it is forwarded from the held register.
module llme_context
  import llme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic phase_b,

  // Read, started in a B cycle, registered context from the next B cycle
  input  logic read_valid,
  input  logic [CONTEXT_ID_W-1:0] read_id,
  output taker_context_t read_context,

  // Write, given at the end of a B cycle and stored in the next A cycle
  input  logic write_valid,
  input  logic [CONTEXT_ID_W-1:0] write_id,
  input  taker_context_t write_context,

  // Allocation
  input  logic allocate,
  output logic free_valid,
  output logic [CONTEXT_ID_W-1:0] free_id,
  input  logic release_valid,
  input  logic [CONTEXT_ID_W-1:0] release_id,

  // Orders waiting for a sweep entry
  input  logic waiting_write_valid,
  input  logic [CONTEXT_ID_W-1:0] waiting_write_id,
  input  logic waiting_write,
  input  logic resume_take,
  output logic waiting_valid,
  output logic [CONTEXT_ID_W-1:0] waiting_id
);

  // Contexts in use
  logic [NUM_CONTEXTS-1:0] in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
    end else begin
      if (allocate) begin
        in_use[free_id] <= 1'b1;
      end
      if (release_valid) begin
        in_use[release_id] <= 1'b0;
      end
    end
  end

  // Next free context
  logic free_found;
  logic [CONTEXT_ID_W-1:0] free_index;

  llme_find_first #(
    .WIDTH(NUM_CONTEXTS)
  ) u_free_context (
    .bits(~in_use),
    .start('0),
    .found(free_found),
    .index(free_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_id <= '0;
    end else begin
      free_valid <= free_found & ~allocate;
      free_id <= free_index;
    end
  end

  // Orders waiting for a sweep entry
  // The context word's waiting flag decides in the resume's own slot, so this list only names
  // candidates. The one named is dropped from it at its grant.
  logic [NUM_CONTEXTS-1:0] waiting;
  logic waiting_found;
  logic [CONTEXT_ID_W-1:0] waiting_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      if (resume_take) begin
        waiting[waiting_id] <= 1'b0;
      end
      if (waiting_write_valid) begin
        waiting[waiting_write_id] <= waiting_write;
      end
    end
  end

  llme_find_first #(
    .WIDTH(NUM_CONTEXTS)
  ) u_waiting_context (
    .bits(waiting),
    .start('0),
    .found(waiting_found),
    .index(waiting_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
      waiting_id <= '0;
    end else begin
      waiting_valid <= waiting_found & ~resume_take;
      waiting_id <= waiting_index;
    end
  end

  // Held write
  logic held_valid;
  logic [CONTEXT_ID_W-1:0] held_id;
  taker_context_t held_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (phase_b) begin
      held_valid <= write_valid;
    end
  end

  logic held_clk;

  llme_clock_gate u_held_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_id <= write_id;
    held_context <= write_context;
  end

  // Memory port, reads in B cycles and writes in A cycles
  logic memory_write;
  logic memory_enable;
  logic [CONTEXT_ID_W-1:0] memory_address;
  logic [63:0] read_low;
  logic [63:0] read_high;

  assign memory_write = held_valid & ~phase_b;
  assign memory_enable = read_valid | memory_write;
  assign memory_address = memory_write ? held_id : read_id;

  llme_sram_128x64 u_context_mem_lo (
    .clk(clk),
    .scan_en(scan_en),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_address),
    .wdata(held_context[63:0]),
    .rdata(read_low)
  );

  llme_sram_128x64 u_context_mem_hi (
    .clk(clk),
    .scan_en(scan_en),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_address),
    .wdata(held_context[127:64]),
    .rdata(read_high)
  );

  // Forwarding
  logic [CONTEXT_ID_W-1:0] read_id_q;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_id_q <= read_id;
    end
  end

  logic read_clk;

  llme_clock_gate u_read_gate (
    .clk(clk),
    .enable(~phase_b),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (held_valid && (held_id == read_id_q)) begin
      read_context <= held_context;
    end else begin
      read_context <= taker_context_t'({read_high, read_low});
    end
  end

  // Reads only in B cycles
  read_in_phase_b: assert property (@(posedge clk) disable iff (rst) !(read_valid && !phase_b));

endmodule
