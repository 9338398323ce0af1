// ============================================================================
// xpm_tb_pkg.sv  Reference arithmetic and cycle model of the bench
// ============================================================================

package xpm_tb_pkg;

  localparam int          LANES    = 16;
  localparam logic [47:0] IDENTITY = 48'h000_000_000_400;

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================
  function automatic longint rnd(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int sat(longint value, int width);
    longint high = (64'sd1 <<< (width - 1)) - 1;
    if (value > high) return int'(high);
    if (value < -high - 1) return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic int field(logic [47:0] word, int position);
    logic signed [11:0] code = word[12*position +: 12];
    return int'(code);
  endfunction

  // ==========================================================================
  // Sine and cosine of the half angle
  // ==========================================================================
  function automatic longint sine_entry(int index);
    return longint'($rtoi($floor(16384.0 * $sin(3.14159265358979323846 * index / 128.0) + 0.5)));
  endfunction

  function automatic void sine_cosine(logic [15:0] code, output longint cosine, output longint sine);
    int     index    = int'(code[13:8]);
    longint fraction = longint'(code[7:0]);
    longint s;
    longint c;
    s = sine_entry(index) + (((sine_entry(index + 1) - sine_entry(index)) * fraction) >>> 8);
    c = sine_entry(64 - index) - (((sine_entry(64 - index) - sine_entry(63 - index)) * fraction) >>> 8);
    s = rnd(s, 4);
    c = rnd(c, 4);
    case (code[15:14])
      2'd0:    begin cosine = c;  sine = s;  end
      2'd1:    begin cosine = -s; sine = c;  end
      2'd2:    begin cosine = -c; sine = -s; end
      default: begin cosine = s;  sine = -c; end
    endcase
  endfunction

  // ==========================================================================
  // Matrices {vi, vr, ui, ur, qi, qr, pi, pr, bi, br, ai, ar}
  // ==========================================================================
  // z turned by the half angle phi of the code, e^(-j phi) z
  function automatic logic [23:0] phase_turn(logic [15:0] code, longint z_re, longint z_im);
    longint cosine, sine, turned_re, turned_im;
    sine_cosine(code, cosine, sine);
    turned_re = rnd(cosine * z_re + sine * z_im, 10);
    turned_im = rnd(cosine * z_im - sine * z_re, 10);
    return {turned_im[11:0], turned_re[11:0]};
  endfunction

  // J = R2 R3 R1 in [47:0], the rows of E = R0 J above it
  function automatic logic [143:0] matrix_set(logic [15:0] theta1, logic [15:0] theta2,
                                              logic [15:0] theta3, logic [15:0] theta0);
    longint      c2, s2, c3, s3;
    longint      alpha_re, alpha_im, beta_re, beta_im;
    logic [47:0] output_matrix, estimation_x, estimation_y;
    sine_cosine(theta2, c2, s2);
    sine_cosine(theta3, c3, s3);

    alpha_re = rnd(c2 * c3, 10);
    alpha_im = rnd(-s2 * s3, 10);
    beta_re  = rnd(-c2 * s3, 10);
    beta_im  = rnd(-s2 * c3, 10);

    output_matrix = {phase_turn(16'(-theta1), beta_re, beta_im),
                     phase_turn(theta1, alpha_re, alpha_im)};
    estimation_x  = {phase_turn(16'(theta0 - theta1), beta_re, beta_im),
                     phase_turn(16'(theta1 + theta0), alpha_re, alpha_im)};
    estimation_y  = {phase_turn(16'(-theta1 - theta0), beta_re, beta_im),
                     phase_turn(16'(theta1 - theta0), alpha_re, alpha_im)};
    return {estimation_y, estimation_x, output_matrix};
  endfunction

  function automatic logic [47:0] jones_matrix(logic [15:0] theta1, logic [15:0] theta2,
                                               logic [15:0] theta3);
    logic [143:0] matrices = matrix_set(theta1, theta2, theta3, 16'h0);
    return matrices[47:0];
  endfunction

  // ==========================================================================
  // Rotation of one symbol and of one cycle
  // ==========================================================================
  typedef longint components_t [4];

  // The X row takes (a, b) of row_x, the Y row (a, b) of row_y
  function automatic components_t rotate(logic [31:0] symbol, logic [47:0] row_x, logic [47:0] row_y,
                                         int shift, int width);
    longint xr = longint'($signed(symbol[7:0]));
    longint xi = longint'($signed(symbol[15:8]));
    longint yr = longint'($signed(symbol[23:16]));
    longint yi = longint'($signed(symbol[31:24]));
    longint ar = longint'(field(row_x, 0));
    longint ai = longint'(field(row_x, 1));
    longint br = longint'(field(row_x, 2));
    longint bi = longint'(field(row_x, 3));
    longint cr = longint'(field(row_y, 0));
    longint ci = longint'(field(row_y, 1));
    longint dr = longint'(field(row_y, 2));
    longint di = longint'(field(row_y, 3));
    components_t result;
    result[0] = sat(rnd(ar * xr - ai * xi + br * yr - bi * yi, shift), width);
    result[1] = sat(rnd(ar * xi + ai * xr + br * yi + bi * yr, shift), width);
    result[2] = sat(rnd(-dr * xr - di * xi + cr * yr + ci * yi, shift), width);
    result[3] = sat(rnd(di * xr - dr * xi + cr * yi - ci * yr, shift), width);
    return result;
  endfunction

  function automatic logic [31:0] rotate_symbol(logic [31:0] symbol, logic [47:0] matrix);
    components_t result = rotate(symbol, matrix, matrix, 10, 8);
    return {result[3][7:0], result[2][7:0], result[1][7:0], result[0][7:0]};
  endfunction

  function automatic logic [511:0] rotate_cycle(logic [511:0] data, logic [47:0] matrix);
    logic [511:0] result;
    if (matrix == IDENTITY) return data;
    for (int lane = 0; lane < LANES; lane++)
      result[32*lane +: 32] = rotate_symbol(data[32*lane +: 32], matrix);
    return result;
  endfunction

  // ==========================================================================
  // Slicer and gradient
  // ==========================================================================
  function automatic longint decide(longint value, int levels, longint scale);
    int count = 0;
    for (int step = 1 - levels / 2; step < levels / 2; step++)
      if (value >= 2 * scale * step) count++;
    return (2 * count - (levels - 1)) * scale;
  endfunction

  // Im(y^4) / 4096 with both factors truncated by 32
  function automatic longint fourth_power_im(longint real_part, longint imaginary_part);
    longint product    = (real_part * imaginary_part) >>> 5;
    longint difference = ((real_part + imaginary_part) * (real_part - imaginary_part)) >>> 5;
    return product * difference;
  endfunction

  // g1, g2, g3 and the common-phase term g0, in that order
  function automatic components_t symbol_gradient(components_t estimate, int levels, longint scale);
    longint error [4];
    longint phase_x = fourth_power_im(estimate[0], estimate[1]);
    longint phase_y = fourth_power_im(estimate[2], estimate[3]);
    components_t gradient;
    foreach (error[k]) error[k] = estimate[k] - decide(estimate[k], levels, scale);
    gradient[0] = (error[0] * estimate[1] - error[1] * estimate[0]) - (error[2] * estimate[3] - error[3] * estimate[2]) +
                  ((phase_x - phase_y) >>> 8);
    gradient[1] = (error[0] * estimate[3] - error[1] * estimate[2]) + (error[2] * estimate[1] - error[3] * estimate[0]);
    gradient[2] = (error[2] * estimate[0] + error[3] * estimate[1]) - (error[0] * estimate[2] + error[1] * estimate[3]);
    gradient[3] = (phase_x + phase_y) >>> 8;
    return gradient;
  endfunction

  // ==========================================================================
  // Cycle model of the tracker at its ports
  // ==========================================================================
  localparam int PARTITIONS      = 8;
  localparam int ANGLES          = 4;
  localparam int UPDATE_EDGE     = 12;
  localparam int OUTPUT_LAG      = 4;
  localparam int FREQUENCY_WIDTH = 24;
  localparam int FREQUENCY_SHIFT = 4;

  typedef struct packed {
    logic         valid;
    logic         start;
    logic [511:0] data;
  } port_word_t;

  typedef struct packed {
    logic [15:0] theta1;
    logic [15:0] theta2;
    logic [15:0] theta3;
    logic [15:0] theta0;
  } angles_t;

  class tracker_model;
    int          loop_latency;
    int          est_lanes;
    longint      cycle;
    logic [15:0] angles [ANGLES];
    longint      frequency;
    logic [15:0] update_count;
    logic [15:0] dropped_count;
    logic [31:0] ctrl;
    logic [31:0] step_word;
    logic [31:0] slicer_word;
    bit          hold_captured;
    bit          clear_captured;
    bit          clear_requested;
    bit          framed;
    int          block_position;
    longint       block_sums [PARTITIONS][ANGLES];
    logic [127:0] pending [longint];
    logic [143:0] matrix_pipe [$];
    logic [143:0] coefficient_history [$];
    port_word_t   delay_line [$];
    angles_t      trajectory [$];
    angles_t      matrix_angles;
    logic [143:0] matrix;

    function new(int loop_latency, int est_lanes, angles_t start_angles, logic [31:0] status);
      this.loop_latency = loop_latency;
      this.est_lanes    = est_lanes;
      cycle             = 0;
      angles            = '{start_angles.theta1, start_angles.theta2, start_angles.theta3, start_angles.theta0};
      update_count      = status[15:0];
      dropped_count     = status[31:16];
      ctrl              = 32'h0000_0020;
      step_word         = 32'h1010_1010;
      slicer_word       = 32'h0000_0040;
      hold_captured     = 1'b0;
      clear_captured    = 1'b0;
      clear_requested   = 1'b0;
      matrix_angles     = start_angles;
      matrix            = matrix_set(start_angles.theta1, start_angles.theta2, start_angles.theta3,
                                     start_angles.theta0);
      repeat (loop_latency - UPDATE_EDGE) matrix_pipe.push_back(matrix);
      repeat (OUTPUT_LAG) coefficient_history.push_back(matrix);
      trajectory.push_back(start_angles);
      restart();
    endfunction

    function int block_length();
      case (ctrl[5:4])
        2'd0:    return 4;
        2'd1:    return 8;
        default: return 16;
      endcase
    endfunction

    function int io_latency();
      return block_length() + loop_latency + 3;
    endfunction

    function logic [31:0] status();
      return {dropped_count, update_count};
    endfunction

    function angles_t current_angles();
      return {angles[0], angles[1], angles[2], angles[3]};
    endfunction

    // f counts angle codes per block, so a new block length clears it
    function void restart();
      port_word_t empty = '0;
      frequency = 0;
      delay_line.delete();
      repeat (io_latency()) delay_line.push_back(empty);
      framed         = 1'b0;
      block_position = 0;
      foreach (block_sums[p, k]) block_sums[p][k] = 0;
    endfunction

    function void write_registers(logic [31:0] new_ctrl, logic [31:0] new_step, logic [31:0] new_slicer);
      int old_length = block_length();
      if (new_ctrl[16]) clear_requested = 1'b1;
      ctrl        = new_ctrl & 32'h0000_0331;
      step_word   = new_step;
      slicer_word = new_slicer & 32'h0000_00FF;
      if (block_length() != old_length) restart();
    endfunction

    function void drop();
      dropped_count++;
      framed         = 1'b0;
      block_position = 0;
      foreach (block_sums[p, k]) block_sums[p][k] = 0;
    endfunction

    function void estimate(logic [511:0] data, logic start, logic [143:0] coefficients, longint capture_edge);
      int     levels = ctrl[9] ? 8 : ctrl[8] ? 4 : 2;
      longint scale  = longint'(slicer_word[7:0]);
      longint total [ANGLES];
      if (start) begin
        if (block_position != 0) drop();
        framed = 1'b1;
      end
      if (!framed) return;

      for (int partition = 0; partition < PARTITIONS; partition++) begin
        for (int lane = 2 * partition; lane < 2 * partition + est_lanes; lane++) begin
          components_t estimate = rotate(data[32*lane +: 32], coefficients[95:48], coefficients[143:96], 8, 10);
          components_t gradient = symbol_gradient(estimate, levels, scale);
          for (int k = 0; k < ANGLES; k++) block_sums[partition][k] += gradient[k];
        end
      end

      block_position++;
      if (block_position < block_length()) return;
      foreach (total[k]) begin
        total[k] = 0;
        for (int partition = 0; partition < PARTITIONS; partition++)
          total[k] += sat(block_sums[partition][k] >>> 8, 16);
      end
      pending[capture_edge + UPDATE_EDGE] = {32'(total[3]), 32'(total[2]), 32'(total[1]), 32'(total[0])};
      block_position = 0;
      foreach (block_sums[p, k]) block_sums[p][k] = 0;
    endfunction

    function port_word_t step(logic valid_in, logic start_in, logic [511:0] data, logic hold,
                              logic clear);
      logic        valid     = valid_in;
      logic        start     = valid_in && start_in;
      longint      this_edge = cycle;
      port_word_t   word      = delay_line.pop_front();
      port_word_t   outputs;
      logic [143:0] coefficients;
      angles_t      now_angles;
      longint       delta;

      // Output register
      outputs = word;
      if (word.valid) outputs.data = rotate_cycle(word.data, coefficient_history[0][47:0]);

      // Angle registers, theta0 last with its frequency term
      if (clear_captured || clear_requested) begin
        angles    = '{16'h0, 16'h0, 16'h0, 16'h0};
        frequency = 0;
      end else if (pending.exists(this_edge) && ctrl[0] && !hold_captured) begin
        for (int k = 0; k < ANGLES; k++) begin
          delta = sat(rnd(longint'(step_word[8*k +: 8]) * longint'($signed(pending[this_edge][32*k +: 32])), 9), 15);
          angles[k] = angles[k] - 16'(delta);
        end
        angles[3] = angles[3] + 16'(frequency >>> 8);
        frequency = sat(frequency - (delta <<< FREQUENCY_SHIFT), FREQUENCY_WIDTH);
        update_count++;
      end
      if (pending.exists(this_edge)) pending.delete(this_edge);
      clear_requested = 1'b0;
      now_angles = current_angles();
      if (now_angles != trajectory[$]) trajectory.push_back(now_angles);

      // Matrix pipeline to the coefficient copies
      if (now_angles != matrix_angles) begin
        matrix_angles = now_angles;
        matrix = matrix_set(angles[0], angles[1], angles[2], angles[3]);
      end
      matrix_pipe.push_back(matrix);
      coefficients = matrix_pipe.pop_front();
      coefficient_history.push_back(coefficients);
      void'(coefficient_history.pop_front());

      // Framing and estimation
      if (valid) estimate(data, start, coefficients, this_edge);
      else if (framed && block_position != 0) drop();

      delay_line.push_back('{valid: valid, start: start, data: valid ? data : 512'h0});
      hold_captured  = hold;
      clear_captured = clear;
      cycle++;
      return outputs;
    endfunction
  endclass

endpackage
