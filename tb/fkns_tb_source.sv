// ============================================================================
// fkns_tb_source.sv    Input stream driver of the testbench
// ============================================================================

// A stimulus record holds one beat: data in [63:0], tile tag in [79:64],
// fiber in [82:80] and in_last in [83].
module fkns_tb_source (
  input  logic        clk,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,
  output logic [2:0]  in_fiber,
  output logic [15:0] in_tile,
  output logic        in_last
);

  localparam int DEPTH = 65536;

  logic [83:0] beats [0:DEPTH-1];

  int unsigned errors;
  int          count;
  int          position;
  int          limit;
  int          jump_to;
  bit          run;
  int          gap_permille;
  int          in_tile_beats;
  longint      accepted;
  logic [31:0] random_state;

  initial begin
    in_valid      = 1'b0;
    in_data       = '0;
    in_fiber      = '0;
    in_tile       = '0;
    in_last       = 1'b0;
    errors        = 0;
    count         = 0;
    position      = 0;
    limit         = 0;
    jump_to       = -1;
    run           = 1'b0;
    gap_permille  = 0;
    in_tile_beats = 0;
    accepted      = 0;
    random_state  = 32'h1234_5678;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t source: %s", $time, text);
  endtask

  // ==========================================================================
  // Control from the test
  // ==========================================================================

  task automatic seed(input int unsigned value);
    random_state = value * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  task automatic load(input string path, input int beat_count);
    if (beat_count > DEPTH)
      report($sformatf("%s holds %0d beats, more than %0d", path, beat_count, DEPTH));
    $readmemh(path, beats);
    count = beat_count;
  endtask

  // Start offering at beat index first, up to but not including last.
  task automatic start(input int first, input int last);
    position      = first;
    limit         = last;
    in_tile_beats = 0;
    jump_to       = -1;
    run           = 1'b1;
  endtask

  // After the tile in progress closes, continue at beat index target. Call
  // it only while the ingress cannot take a beat (in reset), because a held
  // beat at a tile boundary is replaced.
  task automatic jump_after_tile(input int target, input int last);
    jump_to = target;
    limit   = last;
  endtask

  // ==========================================================================
  // Beat sequencing
  // ==========================================================================

  always @(posedge clk) begin
    logic [83:0] record;
    bit          hold;
    bit          offer;

    hold = 1'b0;
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      accepted++;
      if (in_last)
        in_tile_beats = 0;
      else
        in_tile_beats++;
      position++;
    end else if (in_valid === 1'b1) begin
      hold = run;
    end

    if (jump_to >= 0 && in_tile_beats == 0) begin
      position = jump_to;
      jump_to  = -1;
      hold     = hold && position < limit && position < count;
      if (hold) begin
        record = beats[position];
        in_data  <= record[63:0];
        in_tile  <= record[79:64];
        in_fiber <= record[82:80];
        in_last  <= record[83];
      end
    end

    offer = !hold && run && position < limit && position < count &&
            (gap_permille == 0 || (next_random() % 1000) >= gap_permille);

    if (hold) begin
      in_valid <= 1'b1;
    end else if (offer) begin
      record = beats[position];
      if ($isunknown(record))
        report($sformatf("stimulus beat %0d is not defined", position));
      in_valid <= 1'b1;
      in_data  <= record[63:0];
      in_tile  <= record[79:64];
      in_fiber <= record[82:80];
      in_last  <= record[83];
    end else begin
      // Idle cycles carry random data, so that a beat taken without in_valid
      // shows in the output.
      in_valid <= 1'b0;
      in_data  <= {next_random(), next_random()};
      record   = {next_random(), next_random(), next_random()} >> 12;
      in_tile  <= record[15:0];
      in_fiber <= record[18:16];
      in_last  <= record[19];
    end
  end

endmodule
