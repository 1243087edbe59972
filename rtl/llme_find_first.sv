// Lowest set bit of a vector, found in groups of 16 to keep wide allocators small
module llme_find_first #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0] bits,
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

  if (WIDTH <= GROUP) begin : g_flat
    logic [GROUP-1:0] padded;
    logic [3:0] position;

    assign padded = GROUP'(bits);
    assign position = encode(lowest_onehot(padded));
    assign found = |bits;
    assign index = position[$clog2(WIDTH)-1:0];
  end else begin : g_grouped
    localparam int GROUPS = WIDTH / GROUP;
    localparam int GROUP_BITS = $clog2(GROUPS);

    logic [GROUP-1:0] group_any;
    logic [GROUP-1:0] chosen_bits;
    logic [3:0] group_index;
    logic [3:0] bit_index;

    // Group flags
    always_comb begin
      group_any = '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_any[group] = |bits[group*GROUP +: GROUP];
      end
    end

    // First group, then first bit inside it
    assign group_index = encode(lowest_onehot(group_any));

    always_comb begin
      chosen_bits = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (group_index == 4'(group)) begin
          chosen_bits = bits[group*GROUP +: GROUP];
        end
      end
    end

    assign bit_index = encode(lowest_onehot(chosen_bits));
    assign found = |group_any;
    assign index = {group_index[GROUP_BITS-1:0], bit_index};
  end

endmodule
