// First set bit of a vector at or after a start position, wrapping round, found in groups of 16
module llme_find_first #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0] bits,
  input  logic [$clog2(WIDTH)-1:0] start,
  output logic found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUP = 16;

  // Lowest set bit of a short vector, as a one-hot mask and then a binary index
  function automatic logic [GROUP-1:0] lowest_onehot(input logic [GROUP-1:0] value);
    logic [GROUP-1:0] below;
    below = value;
    for (int span = 1; span < GROUP; span = span * 2) begin
      below = below | (below << span);
    end
    return value & ~(below << 1);
  endfunction

  function automatic logic [3:0] encode(input logic [GROUP-1:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int position = 0; position < GROUP; position++) begin
      result = result | ({4{onehot[position]}} & 4'(position));
    end
    return result;
  endfunction

  // Positions at or after a start
  function automatic logic [GROUP-1:0] from_start(input logic [3:0] first);
    logic [GROUP-1:0] mask;
    for (int position = 0; position < GROUP; position++) begin
      mask[position] = 4'(position) >= first;
    end
    return mask;
  endfunction

  if (WIDTH <= GROUP) begin : g_flat
    logic [GROUP-1:0] padded;
    logic [GROUP-1:0] after;
    logic [3:0] position;

    assign padded = GROUP'(bits);
    assign after = padded & from_start(4'(start));
    assign position = (|after) ? encode(lowest_onehot(after)) : encode(lowest_onehot(padded));
    assign found = |bits;
    assign index = position[$clog2(WIDTH)-1:0];
  end else begin : g_grouped
    localparam int GROUPS = WIDTH / GROUP;
    localparam int GROUP_BITS = $clog2(GROUPS);

    logic [GROUP-1:0] group_any;
    logic [GROUP-1:0] group_later;
    logic [GROUP-1:0] start_bits;
    logic [GROUP-1:0] start_after;
    logic [GROUP-1:0] chosen_bits;
    logic [3:0] start_group;
    logic [3:0] group_index;
    logic [3:0] bit_index;
    logic in_start_group;

    assign start_group = 4'(start[$clog2(WIDTH)-1:4]);

    // Group flags, and the bits of the start group
    always_comb begin
      group_any = '0;
      start_bits = '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_any[group] = |bits[group*GROUP +: GROUP];
        if (start_group == 4'(group)) begin
          start_bits = bits[group*GROUP +: GROUP];
        end
      end
    end

    assign start_after = start_bits & from_start(start[3:0]);
    assign group_later = group_any & from_start(start_group + 1'b1) & {GROUP{start_group != 4'(GROUPS - 1)}};
    assign in_start_group = |start_after;

    // Start group from its start bit, else the next group after it, else the first group
    always_comb begin
      if (in_start_group) begin
        group_index = start_group;
      end else if (|group_later) begin
        group_index = encode(lowest_onehot(group_later));
      end else begin
        group_index = encode(lowest_onehot(group_any));
      end
    end

    always_comb begin
      chosen_bits = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (group_index == 4'(group)) begin
          chosen_bits = bits[group*GROUP +: GROUP];
        end
      end
    end

    assign bit_index = in_start_group ? encode(lowest_onehot(start_after))
                                      : encode(lowest_onehot(chosen_bits));
    assign found = |group_any;
    assign index = {group_index[GROUP_BITS-1:0], bit_index};
  end

endmodule
