// Column compaction

module compact (
  input  logic              column_valid,
  input  logic [4:0]        column_index,
  input  logic [31:0][15:0] column_data,
  input  logic [31:0]       column_nonzero,
  input  logic [31:0][4:0]  column_distance,
  output logic              record_valid,
  output logic [4:0]        record_index,
  output logic [5:0]        record_length,
  output logic [33:0][15:0] record_data
);

  logic [5:0][31:0][15:0] value;
  logic [5:0][31:0]       live;
  logic [5:0][31:0][4:0]  distance;
  logic [4:0][31:0]       fetch;
  logic [4:0][31:0]       keep;

  // The corner turn sends each row's zero count above it, the distance it slides
  for (genvar row = 0; row < 32; row++) begin : g_start
    assign value[0][row] = column_data[row];
    assign live[0][row] = column_nonzero[row];
    assign distance[0][row] = column_distance[row];
  end

  // Slide each nonzero toward row 0 by its zero count, least significant bit first.
  // Two nonzeros never meet in a stage, so each stage is a plain AND-OR of two neighbors.
  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    for (genvar row = 0; row < 32; row++) begin : g_row
      assign keep[stage][row] = live[stage][row] & ~distance[stage][row][stage];
      if (row + (1 << stage) < 32) begin : g_pair
        assign fetch[stage][row] = live[stage][row + (1 << stage)] & distance[stage][row + (1 << stage)][stage];
        assign value[stage+1][row] = ({16{fetch[stage][row]}} & value[stage][row + (1 << stage)]) | ({16{keep[stage][row]}} & value[stage][row]);
        assign distance[stage+1][row] = fetch[stage][row] ? distance[stage][row + (1 << stage)] : distance[stage][row];
      end else begin : g_end
        assign fetch[stage][row] = 1'b0;
        assign value[stage+1][row] = {16{keep[stage][row]}} & value[stage][row];
        assign distance[stage+1][row] = distance[stage][row];
      end
      assign live[stage+1][row] = fetch[stage][row] | keep[stage][row];
    end
  end

  // Form the record
  assign record_valid = column_valid;
  assign record_index = column_index;
  assign record_length = 6'd34 - 6'(distance[0][31]) - (column_nonzero[31] ? 6'd0 : 6'd1);
  assign record_data[0] = column_nonzero[15:0];
  assign record_data[1] = column_nonzero[31:16];
  assign record_data[33:2] = value[5];

endmodule
