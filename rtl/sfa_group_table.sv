// Offset groups of the lane array and the offset each lane takes in a group.
module sfa_group_table #(
  parameter int LANES = 9
) (
  input  logic [3:0]            group,
  output logic [3:0]            group_total,
  output logic [6:0]            first_offset,
  output logic [3:0]            size,
  output logic [3:0]            first_row,     // dy + 4 of the first offset
  output logic                  start_half,    // register-file half of row a in subfield row 0
  output logic                  two_rows,
  output logic                  last,
  output logic [LANES-1:0][3:0] lane_dxp4,     // dx + 4
  output logic [LANES-1:0]      lane_row_b,    // lane sits on the second dy row
  output logic [LANES-1:0]      lane_active
);

  // GROUP BOUNDARIES
  // A group ends at the lane count, at the end of the offsets, or before a third dy row.
  function automatic int group_end(int first);
    int limit;
    int stop;
    limit = 9 * (first / 9 + 2);
    stop = first + LANES;
    if (stop > limit) stop = limit;
    if (stop > 81) stop = 81;
    return stop;
  endfunction

  function automatic int group_first(int index);
    int first;
    first = 0;
    for (int i = 0; i < index; i++) first = group_end(first);
    return first;
  endfunction

  function automatic int group_count();
    int count;
    int first;
    count = 0;
    first = 0;
    while (first < 81) begin
      first = group_end(first);
      count++;
    end
    return count;
  endfunction

  localparam int GROUPS = group_count();

  // TABLES
  logic [15:0][6:0]            first_table;
  logic [15:0][3:0]            size_table;
  logic [15:0][3:0]            row_table;
  logic [15:0]                 two_rows_table;
  logic [15:0][LANES-1:0][3:0] dxp4_table;
  logic [15:0][LANES-1:0]      row_b_table;
  logic [15:0][LANES-1:0]      active_table;

  for (genvar g = 0; g < 16; g++) begin : g_group
    localparam int FIRST = group_first(g);
    localparam int STOP = group_end(FIRST);

    assign first_table[g] = 7'(FIRST);
    assign size_table[g] = 4'(STOP - FIRST);
    assign row_table[g] = 4'(FIRST / 9);
    assign two_rows_table[g] = (STOP > FIRST) && ((STOP - 1) / 9 != FIRST / 9);

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam int OFFSET = FIRST + k;
      localparam bit ACTIVE = OFFSET < STOP;

      assign dxp4_table[g][k] = ACTIVE ? 4'(OFFSET % 9) : 4'd0;
      assign row_b_table[g][k] = ACTIVE && (OFFSET / 9 != FIRST / 9);
      assign active_table[g][k] = ACTIVE;
    end
  end

  // LOOKUP
  assign group_total = 4'(GROUPS);
  assign first_offset = first_table[group];
  assign size = size_table[group];
  assign first_row = row_table[group];
  assign start_half = first_row[0] ^ group[0];
  assign two_rows = two_rows_table[group];
  assign last = group == 4'(GROUPS - 1);
  assign lane_dxp4 = dxp4_table[group];
  assign lane_row_b = row_b_table[group];
  assign lane_active = active_table[group];

endmodule
