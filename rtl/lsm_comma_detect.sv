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

  // Pick the lowest position
  always_comb begin
    lowest = '0;
    for (int position = 39; position >= 0; position--) begin
      if (comma[position]) begin
        lowest = 6'(position);
      end
    end
  end

endmodule
