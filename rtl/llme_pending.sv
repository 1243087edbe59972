// Pending records and the allocation of pending ids.
// A record is read in the A cycle before its slot and registered at the end of the following B
// cycle, so phase A compares a flip-flop. Each write is held for one slot and stored in the next B
// cycle, so the writes of the two slots before can both be newer than the word read, and both are
// forwarded. Ids come from the live and claimed masks. The generations stay in the memory through a
// core reset, so an id's next fill counts on from its last one; after power-up they start from
// whatever the memory holds.
module llme_pending
  import llme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic phase_b,

  // Read, started in an A cycle, registered record from the next A cycle
  input  logic read_valid,
  input  logic [PENDING_ID_W-1:0] read_id,
  output pending_record_t read_record,
  output logic [CONTEXT_ID_W-1:0] read_context_id,

  // Write, given at the end of a B cycle and stored in the next B cycle
  input  logic write_valid,
  input  logic [PENDING_ID_W-1:0] write_id,
  input  pending_record_t write_record,

  // Allocation
  input  logic claim,
  output logic free_valid,
  output logic [PENDING_ID_W-1:0] free_id,
  input  logic release_valid,
  input  logic [PENDING_ID_W-1:0] release_id,
  input  logic open_valid,
  input  logic [PENDING_ID_W-1:0] open_id,
  input  logic close_valid,
  input  logic [PENDING_ID_W-1:0] close_id,
  output logic [NUM_PENDING-1:0] live
);

  // Id masks
  logic [NUM_PENDING-1:0] claimed;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      claimed <= '0;
    end else begin
      if (claim) begin
        claimed[free_id] <= 1'b1;
      end
      if (release_valid) begin
        claimed[release_id] <= 1'b0;
      end
      if (open_valid) begin
        claimed[open_id] <= 1'b0;
        live[open_id] <= 1'b1;
      end
      if (close_valid) begin
        live[close_id] <= 1'b0;
      end
    end
  end

  // Next free id
  logic [NUM_PENDING-1:0] free_mask;
  logic free_found;
  logic [PENDING_ID_W-1:0] free_index;

  assign free_mask = ~(live | claimed);

  llme_find_first #(
    .WIDTH(NUM_PENDING)
  ) u_free_id (
    .bits(free_mask),
    .start('0),
    .found(free_found),
    .index(free_index)
  );

  // A claim takes the registered id, so the id claimed in one slot is already out of the mask
  // when the next slot claims.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_id <= '0;
    end else begin
      free_valid <= free_found & ~claim;
      free_id <= free_index;
    end
  end

  // Held write
  logic held_valid;
  logic [PENDING_ID_W-1:0] held_id;
  pending_record_t held_record;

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
    held_record <= write_record;
  end

  // Memory port, reads in A cycles and writes in B cycles
  logic memory_write;
  logic memory_enable;
  logic [PENDING_ID_W-1:0] memory_address;
  logic [63:0] read_low;
  logic [63:0] read_high;

  assign memory_write = held_valid & phase_b;
  assign memory_enable = read_valid | memory_write;
  assign memory_address = memory_write ? held_id : read_id;

  llme_sram_256x64 u_pending_mem_lo (
    .clk(clk),
    .scan_en(scan_en),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_address),
    .wdata(held_record[63:0]),
    .rdata(read_low)
  );

  llme_sram_256x64 u_pending_mem_hi (
    .clk(clk),
    .scan_en(scan_en),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_address),
    .wdata(held_record[127:64]),
    .rdata(read_high)
  );

  // Forwarding
  // The write given in this B cycle is the newest, then the held one that the memory stores in
  // this same cycle. Both selects come from flip-flops and id compares, so the memory data only
  // passes the last mux before the register.
  logic [PENDING_ID_W-1:0] read_id_q;
  logic forward_new;
  logic forward_held;
  pending_record_t read_next;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_id_q <= read_id;
    end
  end

  assign forward_new = write_valid & (write_id == read_id_q);
  assign forward_held = held_valid & (held_id == read_id_q);

  always_comb begin
    if (forward_new) begin
      read_next = write_record;
    end else if (forward_held) begin
      read_next = held_record;
    end else begin
      read_next = pending_record_t'({read_high, read_low});
    end
  end

  // The context read goes out in the same B cycle, addressed from the unregistered record.
  assign read_context_id = read_next.context_id;

  // Registered record
  logic read_clk;

  llme_clock_gate u_read_gate (
    .clk(clk),
    .enable(phase_b),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_record <= read_next;
  end

  // Reads only in A cycles
  read_in_phase_a: assert property (@(posedge clk) disable iff (rst) !(read_valid && phase_b));

endmodule
