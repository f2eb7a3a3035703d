// 8b/10b symbol decoder

module lsm_dec8b10b (
  input  logic [9:0] symbol,
  output logic [7:0] data,
  output logic       control,
  output logic       valid,
  output logic       fits_minus,
  output logic       fits_plus,
  output logic       heavy,
  output logic       light
);

  localparam int ENTRY = 14;
  localparam int CODES = 268;

  // 5b/6b codes for RD-, written abcdei
  function automatic logic [5:0] six_minus(input logic [4:0] x);
    case (x)
      5'd0: six_minus = 6'b100111;
      5'd1: six_minus = 6'b011101;
      5'd2: six_minus = 6'b101101;
      5'd3: six_minus = 6'b110001;
      5'd4: six_minus = 6'b110101;
      5'd5: six_minus = 6'b101001;
      5'd6: six_minus = 6'b011001;
      5'd7: six_minus = 6'b111000;
      5'd8: six_minus = 6'b111001;
      5'd9: six_minus = 6'b100101;
      5'd10: six_minus = 6'b010101;
      5'd11: six_minus = 6'b110100;
      5'd12: six_minus = 6'b001101;
      5'd13: six_minus = 6'b101100;
      5'd14: six_minus = 6'b011100;
      5'd15: six_minus = 6'b010111;
      5'd16: six_minus = 6'b011011;
      5'd17: six_minus = 6'b100011;
      5'd18: six_minus = 6'b010011;
      5'd19: six_minus = 6'b110010;
      5'd20: six_minus = 6'b001011;
      5'd21: six_minus = 6'b101010;
      5'd22: six_minus = 6'b011010;
      5'd23: six_minus = 6'b111010;
      5'd24: six_minus = 6'b110011;
      5'd25: six_minus = 6'b100110;
      5'd26: six_minus = 6'b010110;
      5'd27: six_minus = 6'b110110;
      5'd28: six_minus = 6'b001110;
      5'd29: six_minus = 6'b101110;
      5'd30: six_minus = 6'b011110;
      default: six_minus = 6'b101011;
    endcase
  endfunction

  // 3b/4b data codes for RD-, written fghj (P7 for y = 7)
  function automatic logic [3:0] four_data_minus(input logic [2:0] y);
    case (y)
      3'd0: four_data_minus = 4'b1011;
      3'd1: four_data_minus = 4'b1001;
      3'd2: four_data_minus = 4'b0101;
      3'd3: four_data_minus = 4'b1100;
      3'd4: four_data_minus = 4'b1101;
      3'd5: four_data_minus = 4'b1010;
      3'd6: four_data_minus = 4'b0110;
      default: four_data_minus = 4'b1110;
    endcase
  endfunction

  // 3b/4b control codes for RD-, written fghj
  function automatic logic [3:0] four_control_minus(input logic [2:0] y);
    case (y)
      3'd0: four_control_minus = 4'b1011;
      3'd1: four_control_minus = 4'b0110;
      3'd2: four_control_minus = 4'b1010;
      3'd3: four_control_minus = 4'b1100;
      3'd4: four_control_minus = 4'b1101;
      3'd5: four_control_minus = 4'b0101;
      3'd6: four_control_minus = 4'b1001;
      default: four_control_minus = 4'b0111;
    endcase
  endfunction

  // Bytes of the twelve control codes
  function automatic logic [7:0] control_byte(input int index);
    case (index)
      8: control_byte = 8'hF7;
      9: control_byte = 8'hFB;
      10: control_byte = 8'hFD;
      11: control_byte = 8'hFE;
      default: control_byte = {3'(index), 5'd28};
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits);
    ones = 0;
    for (int i = 0; i < 10; i++) begin
      ones += int'(bits[i]);
    end
  endfunction

  // Encode one code, first transmitted bit (a) in bit 0
  function automatic logic [9:0] encode(input logic is_control, input logic [7:0] value, input logic plus);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic plus_after_six;
    logic alternate;
    x = value[4:0];
    y = value[7:5];

    six = (is_control && x == 5'd28) ? 6'b001111 : six_minus(x);
    if (plus && (ones({4'b0, six}) != 3 || six == 6'b111000)) begin
      six = ~six;
    end
    plus_after_six = (ones({4'b0, six}) == 3) ? plus : (ones({4'b0, six}) > 3);

    if (is_control) begin
      four = four_control_minus(y);
      if (plus_after_six) begin
        four = ~four;
      end
    end else if (y == 3'd7) begin
      alternate = plus_after_six ? (x == 5'd11 || x == 5'd13 || x == 5'd14) : (x == 5'd17 || x == 5'd18 || x == 5'd20);
      four = alternate ? 4'b0111 : 4'b1110;
      if (plus_after_six) begin
        four = ~four;
      end
    end else begin
      four = four_data_minus(y);
      if (plus_after_six && (ones({6'b0, four}) != 2 || four == 4'b1100)) begin
        four = ~four;
      end
    end

    encode = {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // Build the decode table: weight, RD columns, valid, K flag and byte
  function automatic logic [1024*ENTRY-1:0] build_table();
    logic [1024*ENTRY-1:0] entries;
    logic [9:0] code;
    logic is_control;
    logic [7:0] value;
    for (int pattern = 0; pattern < 1024; pattern++) begin
      entries[pattern*ENTRY +: ENTRY] = {ones(10'(pattern)) > 5, ones(10'(pattern)) < 5, 12'h000};
    end
    for (int plus = 0; plus < 2; plus++) begin
      for (int index = 0; index < CODES; index++) begin
        is_control = index >= 256;
        value = is_control ? control_byte(index - 256) : 8'(index);
        code = encode(is_control, value, plus[0]);
        entries[int'(code)*ENTRY +: 8] = value;
        entries[int'(code)*ENTRY+8] = is_control;
        entries[int'(code)*ENTRY+9] = 1'b1;
        entries[int'(code)*ENTRY+10+plus] = 1'b1;
      end
    end
    build_table = entries;
  endfunction

  localparam logic [1024*ENTRY-1:0] TABLE = build_table();

  // Take the table by output bit, so that each bit is one 1,024-entry lookup by the symbol:
  // a lookup of 14 bits at the symbol times 14 elaborates into a shifter across the whole table
  function automatic logic [1023:0] column_bits(input int column);
    logic [1023:0] bits;
    for (int pattern = 0; pattern < 1024; pattern++) begin
      bits[pattern] = TABLE[pattern*ENTRY+column];
    end
    column_bits = bits;
  endfunction

  logic [ENTRY-1:0] entry;

  for (genvar column = 0; column < ENTRY; column++) begin : g_column
    localparam logic [1023:0] BITS = column_bits(column);
    assign entry[column] = BITS[symbol];
  end

  assign data = entry[7:0];
  assign control = entry[8];
  assign valid = entry[9];
  assign fits_minus = entry[10];
  assign fits_plus = entry[11];
  assign light = entry[12];
  assign heavy = entry[13];

endmodule
