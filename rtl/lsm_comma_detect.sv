// K28.5 comma search

module lsm_comma_detect (
  input  logic [48:0] window,
  output logic [39:0] comma,
  output logic        found,
  output logic [5:0]  lowest
);

  localparam logic [9:0] COMMA_MINUS = 10'h17C;
  localparam logic [9:0] COMMA_PLUS = 10'h283;

  // Compare both forms at every position
  always_comb begin
    for (int position = 0; position < 40; position++) begin
      comma[position] = (window[position +: 10] == COMMA_MINUS) || (window[position +: 10] == COMMA_PLUS);
    end
  end

  assign found = |comma;

  // Pick the lowest position: first within groups of eight, then the first group
  logic [4:0] group_found;
  logic [2:0] group_lowest [5];

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      group_found[group] = |comma[8*group +: 8];
      group_lowest[group] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (comma[8*group+bit_index]) begin
          group_lowest[group] = 3'(bit_index);
        end
      end
    end
  end

  always_comb begin
    lowest = '0;
    for (int group = 4; group >= 0; group--) begin
      if (group_found[group]) begin
        lowest = {3'(group), group_lowest[group]};
      end
    end
  end

endmodule
