// Warp composition on one shared multiplier
// At xform_start we form the rotation R from the latched quaternion. Then, for each grid row in
// turn, we rebuild the layer's H = T x R entry by entry and multiply every finished entry by the
// row's display ray, which sums the X, Y and W of the row's first point. H is rebuilt for each
// row, so only its first column, the step along a row, is kept. The multiplier is a 20 x 20
// radix-4 Booth array in carry-save form, and its two words are added in the next stage,
// which also shifts a high pass and decodes the accumulator the product goes to. A
// transform entry or a warp entry is wider than 20 bits, so each product of the row program
// takes two passes: the entry's bits 17:0, then its bits 37:18, added 18 bits up.
module slc_xform (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               xform_start,
  input  logic signed [15:0] pose_w,
  input  logic signed [15:0] pose_x,
  input  logic signed [15:0] pose_y,
  input  logic signed [15:0] pose_z,
  input  logic        [31:0] t0 [9],
  input  logic        [31:0] t1 [9],
  input  logic        [11:0] display_cx,
  input  logic        [11:0] display_cy,
  input  logic        [11:0] focal,
  // Bit 0 only chooses the half of the grid cell, which the partitions handle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [8:0]  slice_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               row_taken,
  input  logic               grid_done,
  output logic               row_ready,
  output logic signed [51:0] start_x,
  output logic signed [51:0] start_y,
  output logic signed [51:0] start_w,
  output logic signed [37:0] step_x [2],
  output logic signed [37:0] step_y [2],
  output logic signed [37:0] step_w [2],
  output logic               math_busy
);

  // Every input value keeps |H| < 2^37 and every sum below 2^51 in magnitude, so 38 and
  // 52 bits hold the specified s40 entries and s56 sums exactly.

  // floor((2^27 + 8191 - s) / 2^13) equals 16384 - (s >>> 13), so a diagonal entry starts its
  // sum here and subtracts both products.
  localparam logic signed [51:0] DiagonalBias = 52'sd134225919;

  // Each Booth row is kept with its sign bit inverted; this constant removes the 2^(20 + 2i)
  // that the inversion adds to row i
  localparam logic [39:0] BoothCorrection = 40'(-(41'd349525 << 20));

  localparam logic [1:0] ComponentW = 2'd0;
  localparam logic [1:0] ComponentX = 2'd1;
  localparam logic [1:0] ComponentY = 2'd2;
  localparam logic [1:0] ComponentZ = 2'd3;

  localparam logic [1:0] TargetEntry = 2'd0;

  // Full adders across three words: {carry, sum}
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Radix-4 Booth product of a and b, negated on request, as a carry-save pair modulo 2^40
  function automatic logic [79:0] booth_product(input logic signed [19:0] a, input logic signed [19:0] b,
                                                input logic negate);
    logic [39:0] row [11];
    logic [39:0] level1 [6];
    logic [39:0] level2 [4];
    logic [39:0] level3 [4];
    logic [39:0] level4 [2];
    logic        lower;
    logic        one;
    logic        two;
    logic        negative;
    logic [20:0] multiple;

    row[10] = BoothCorrection;
    for (int i = 0; i < 10; i++) begin
      lower = (i == 0) ? 1'b0 : b[2 * i - 1];
      one = b[2 * i] ^ lower;
      two = (b[2 * i + 1] && !b[2 * i] && !lower) || (!b[2 * i + 1] && b[2 * i] && lower);
      negative = b[2 * i + 1] ^ negate;
      if (one) begin
        multiple = {a[19], a};
      end else if (two) begin
        multiple = {a, 1'b0};
      end else begin
        multiple = '0;
      end
      if (negative) begin
        multiple = ~multiple;
      end
      row[i] = 40'({!multiple[20], multiple[19:0]}) << (2 * i);
      row[10][2 * i] = negative;
    end

    // Wallace tree, eleven rows to two
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], row[9], row[10]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    return compress(level4[0], level4[1], level3[3]);
  endfunction

  // Core reset registered again next to the unit
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Sequencer
  logic       active;
  logic       rotation_phase;
  logic [1:0] entry_row;
  logic [1:0] entry_column;
  logic [1:0] position;
  logic [1:0] program_row;
  logic       pass;
  logic       slot_done;
  logic       entry_done;

  // Rotation program: two products per entry, one pass each; row program: three products,
  // then the forward of the entry before, two passes each
  assign slot_done = rotation_phase || pass;
  assign entry_done = rotation_phase ? position[0] : ((position == 2'd3) && pass);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      active <= 1'b0;
      rotation_phase <= 1'b0;
      entry_row <= '0;
      entry_column <= '0;
      position <= '0;
      program_row <= '0;
      pass <= 1'b0;
    end else if (xform_start) begin
      active <= 1'b1;
      rotation_phase <= 1'b1;
      entry_row <= '0;
      entry_column <= '0;
      position <= '0;
      program_row <= '0;
      pass <= 1'b0;
    end else if (row_taken && (program_row != 2'd3)) begin
      active <= 1'b1;
      entry_row <= '0;
      entry_column <= '0;
      position <= '0;
      program_row <= program_row + 2'd1;
      pass <= 1'b0;
    end else if (active) begin
      pass <= !rotation_phase && !pass;

      if (entry_done) begin
        position <= '0;
      end else if (slot_done) begin
        position <= position + 2'd1;
      end

      if (entry_done && (entry_column == 2'd2)) begin
        entry_column <= '0;
      end else if (entry_done) begin
        entry_column <= entry_column + 2'd1;
      end

      if (entry_done && (entry_column == 2'd2) && rotation_phase && (entry_row == 2'd2)) begin
        entry_row <= '0;
        rotation_phase <= 1'b0;
      end else if (entry_done && (entry_column == 2'd2)) begin
        entry_row <= entry_row + 2'd1;
      end

      // The forward of the last entry ends the row program
      if (!rotation_phase && (entry_row == 2'd3) && (position == 2'd3) && pass) begin
        active <= 1'b0;
      end
    end
  end

  // Issue decode
  logic       layer;
  logic [1:0] product_index;
  logic       forward_slot;
  logic [1:0] forward_row;
  logic [1:0] forward_column;
  logic       issue_product;
  logic       issue_forward;

  assign layer = program_row[1];
  assign product_index = position;
  assign forward_slot = !rotation_phase && (position == 2'd3);

  // A forward multiplies the previous entry
  always_comb begin
    if (entry_column == 2'd0) begin
      forward_row = entry_row - 2'd1;
      forward_column = 2'd2;
    end else begin
      forward_row = entry_row;
      forward_column = entry_column - 2'd1;
    end
  end

  assign issue_product = active && !forward_slot && (entry_row != 2'd3);
  assign issue_forward = active && forward_slot && ((entry_row != 2'd0) || (entry_column != 2'd0));

  // Rotation products a * b, with b negated where the formula subtracts
  logic [4:0] rotation_code;
  logic [1:0] component_a;
  logic [1:0] component_b;
  logic       negate_b;

  always_comb begin
    case ({entry_row, entry_column, position[0]})
      5'b00_00_0: rotation_code = {ComponentY, ComponentY, 1'b1};
      5'b00_00_1: rotation_code = {ComponentZ, ComponentZ, 1'b1};
      5'b00_01_0: rotation_code = {ComponentX, ComponentY, 1'b0};
      5'b00_01_1: rotation_code = {ComponentW, ComponentZ, 1'b1};
      5'b00_10_0: rotation_code = {ComponentX, ComponentZ, 1'b0};
      5'b00_10_1: rotation_code = {ComponentW, ComponentY, 1'b0};
      5'b01_00_0: rotation_code = {ComponentX, ComponentY, 1'b0};
      5'b01_00_1: rotation_code = {ComponentW, ComponentZ, 1'b0};
      5'b01_01_0: rotation_code = {ComponentX, ComponentX, 1'b1};
      5'b01_01_1: rotation_code = {ComponentZ, ComponentZ, 1'b1};
      5'b01_10_0: rotation_code = {ComponentY, ComponentZ, 1'b0};
      5'b01_10_1: rotation_code = {ComponentW, ComponentX, 1'b1};
      5'b10_00_0: rotation_code = {ComponentX, ComponentZ, 1'b0};
      5'b10_00_1: rotation_code = {ComponentW, ComponentY, 1'b1};
      5'b10_01_0: rotation_code = {ComponentY, ComponentZ, 1'b0};
      5'b10_01_1: rotation_code = {ComponentW, ComponentX, 1'b0};
      5'b10_10_0: rotation_code = {ComponentX, ComponentX, 1'b1};
      5'b10_10_1: rotation_code = {ComponentY, ComponentY, 1'b1};
      default: rotation_code = '0;
    endcase
  end

  assign component_a = rotation_code[4:3];
  assign component_b = rotation_code[2:1];
  assign negate_b = rotation_code[0];

  logic signed [15:0] quaternion_a;
  logic signed [15:0] quaternion_b;

  always_comb begin
    case (component_a)
      ComponentW: quaternion_a = pose_w;
      ComponentX: quaternion_a = pose_x;
      ComponentY: quaternion_a = pose_y;
      default: quaternion_a = pose_z;
    endcase
  end

  always_comb begin
    case (component_b)
      ComponentX: quaternion_b = pose_x;
      ComponentY: quaternion_b = pose_y;
      default: quaternion_b = pose_z;
    endcase
  end

  // Layer transform entry T[i][k]
  logic [3:0]  transform_index;
  logic [31:0] transform_entry;

  assign transform_index = 4'(3 * entry_row) + 4'(product_index);

  always_comb begin
    transform_entry = '0;
    for (int n = 0; n < 9; n++) begin
      if (transform_index == 4'(n)) begin
        transform_entry = layer ? t1[n] : t0[n];
      end
    end
  end

  // Display ray of the grid row's first point
  logic [8:0]         grid_line;
  logic signed [13:0] ray [3];

  assign grid_line = {1'b0, slice_index[8:1]} + {8'b0, program_row[0]};
  assign ray[0] = -$signed({2'b0, display_cx});
  assign ray[1] = $signed({1'b0, grid_line, 4'b0000}) - $signed({1'b0, display_cy});
  assign ray[2] = $signed({2'b0, focal});

  // Operands
  logic signed [51:0] entry_sum;
  logic signed [37:0] finished_entry;
  logic signed [19:0] rotation [3][3];
  logic signed [37:0] issue_a;
  logic signed [19:0] issue_part;
  logic signed [19:0] issue_b;
  logic [1:0]         issue_target;
  logic               issue_first;

  always_comb begin
    if (rotation_phase) begin
      issue_a = 38'(quaternion_a);
      issue_b = 20'(quaternion_b);
    end else if (forward_slot) begin
      issue_a = finished_entry;
      issue_b = 20'(ray[forward_column]);
    end else begin
      issue_a = 38'($signed(transform_entry));
      issue_b = rotation[product_index][entry_column];
    end
  end

  // The low part goes in as a positive number
  always_comb begin
    if (rotation_phase) begin
      issue_part = issue_a[19:0];
    end else if (pass) begin
      issue_part = issue_a[37:18];
    end else begin
      issue_part = {2'b00, issue_a[17:0]};
    end
  end

  always_comb begin
    if (rotation_phase) begin
      issue_first = !position[0];
    end else if (forward_slot) begin
      issue_first = (forward_column == 2'd0) && !pass;
    end else begin
      issue_first = (product_index == 2'd0) && !pass;
    end
  end

  assign issue_target = forward_slot ? (forward_row + 2'd1) : TargetEntry;

  // Operand stage
  logic signed [19:0] operand_a;
  logic signed [19:0] operand_b;
  logic               operand_high;
  logic               operand_finish;
  logic               operand_negate;
  logic               operand_valid;
  logic [1:0]         operand_target;
  logic               operand_first;
  logic               operand_bias;
  logic               operand_rotation;
  logic [1:0]         operand_row;
  logic [1:0]         operand_column;
  logic               operand_last;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_product || issue_forward;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= issue_part;
    operand_b <= issue_b;
    operand_high <= pass;
    operand_finish <= issue_product && pass && (product_index == 2'd2);
    operand_negate <= rotation_phase && negate_b;
    operand_target <= issue_target;
    operand_first <= issue_first;
    operand_bias <= rotation_phase && !position[0] && (entry_row == entry_column);
    operand_rotation <= rotation_phase && position[0];
    operand_row <= entry_row;
    operand_column <= entry_column;
    operand_last <= forward_slot && (entry_row == 2'd3) && pass;
  end

  // Carry-save stage
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;
  logic        partial_valid;
  logic        partial_high;
  logic        partial_finish;
  logic [1:0]  partial_target;
  logic        partial_first;
  logic        partial_bias;
  logic        partial_rotation;
  logic [1:0]  partial_row;
  logic [1:0]  partial_column;
  logic        partial_last;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    {partial_carry, partial_sum} <= booth_product(operand_a, operand_b, operand_negate);
    partial_high <= operand_high;
    partial_finish <= operand_finish;
    partial_target <= operand_target;
    partial_first <= operand_first;
    partial_bias <= operand_bias;
    partial_rotation <= operand_rotation;
    partial_row <= operand_row;
    partial_column <= operand_column;
    partial_last <= operand_last;
  end

  // Product stage. The accumulate stage adds to its own result in the next cycle, so the
  // product arrives here already shifted and with its base and target decoded, which leaves
  // only a one-hot select and the 52-bit add in that loop.
  logic signed [39:0] partial_total;
  logic signed [51:0] product;
  logic               product_valid;
  logic               product_finish;
  logic               product_from_bias;
  logic               product_from_entry;
  logic [2:0]         product_from_row;
  logic               product_to_entry;
  logic [2:0]         product_to_row;
  logic               product_rotation;
  logic [1:0]         product_row;
  logic [1:0]         product_column;
  logic               product_last;

  assign partial_total = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      product_valid <= 1'b0;
      product_to_entry <= 1'b0;
      product_to_row <= '0;
    end else begin
      product_valid <= partial_valid;
      product_to_entry <= partial_valid && (partial_target == TargetEntry);
      for (int i = 0; i < 3; i++) begin
        product_to_row[i] <= partial_valid && (partial_target == 2'(i + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= partial_high ? (52'(partial_total) <<< 18) : 52'(partial_total);
    product_finish <= partial_finish;
    product_from_bias <= partial_first && partial_bias;
    product_from_entry <= !partial_first && (partial_target == TargetEntry);
    for (int i = 0; i < 3; i++) begin
      product_from_row[i] <= !partial_first && (partial_target == 2'(i + 1));
    end
    product_rotation <= partial_rotation;
    product_row <= partial_row;
    product_column <= partial_column;
    product_last <= partial_last;
  end

  // Accumulate stage
  logic signed [51:0] row_start [3];
  logic signed [51:0] base;
  logic signed [51:0] sum;

  always_comb begin
    base = ({52{product_from_bias}} & DiagonalBias) | ({52{product_from_entry}} & entry_sum);
    for (int i = 0; i < 3; i++) begin
      base = base | ({52{product_from_row[i]}} & row_start[i]);
    end
  end

  assign sum = base + product;

  always_ff @(posedge clk) begin
    if (product_to_entry) begin
      entry_sum <= sum;
    end
  end

  // The next entry's products overwrite the accumulator before the forward of this one issues
  always_ff @(posedge clk) begin
    if (product_valid && product_finish) begin
      finished_entry <= sum[51:14];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_row_start
    always_ff @(posedge clk) begin
      if (product_to_row[i]) begin
        row_start[i] <= sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_rotation) begin
      rotation[product_row][product_column] <= sum[32:13];
    end
  end

  // Steps along a row: the first column of H, kept for both layers
  logic write_step;

  assign write_step = issue_forward && (forward_column == 2'd0);

  always_ff @(posedge clk) begin
    if (write_step && (forward_row == 2'd0)) begin
      step_x[layer] <= finished_entry;
    end
    if (write_step && (forward_row == 2'd1)) begin
      step_y[layer] <= finished_entry;
    end
    if (write_step && (forward_row == 2'd2)) begin
      step_w[layer] <= finished_entry;
    end
  end

  assign start_x = row_start[0];
  assign start_y = row_start[1];
  assign start_w = row_start[2];

  // Handshake with the grid and busy flag
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      row_ready <= 1'b0;
    end else if (xform_start || row_taken) begin
      row_ready <= 1'b0;
    end else if (product_valid && product_last) begin
      row_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      math_busy <= 1'b0;
    end else if (xform_start) begin
      math_busy <= 1'b1;
    end else if (grid_done) begin
      math_busy <= 1'b0;
    end
  end

endmodule
