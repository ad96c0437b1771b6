// ===========================================================================
// bse_panel_csa.v : carry-save reduction of many rows to two
// ===========================================================================
module bse_panel_csa #(
  parameter ROWS  = 3,
  parameter WIDTH = 8
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  // Every level takes the rows three at a time through full adders. The sum
  // and carry keep exactly the value of the rows modulo 2^WIDTH.
  function integer next_count;
    input integer count;
    begin
      next_count = (count / 3) * 2 + (count % 3);
    end
  endfunction

  function integer count_at;
    input integer level;
    integer step;
    begin
      count_at = ROWS;
      for (step = 0; step < level; step = step + 1) begin
        count_at = next_count(count_at);
      end
    end
  endfunction

  function integer level_total;
    input integer rows_in;
    integer step;
    integer count;
    begin
      level_total = 0;
      count       = rows_in;
      for (step = 0; step < 16; step = step + 1) begin
        if (count > 2) begin
          count       = next_count(count);
          level_total = step + 1;
        end
      end
    end
  endfunction

  localparam LEVELS = level_total(ROWS);
  localparam PLANE  = ROWS * WIDTH;

  wire [(LEVELS+1)*PLANE-1:0] plane;

  assign plane[PLANE-1:0] = rows;

  genvar level;
  genvar index;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam COUNT   = count_at(level);
      localparam TRIPLES = COUNT / 3;
      localparam KEPT    = next_count(COUNT);
      localparam BASE    = level * PLANE;
      localparam NEXT    = (level + 1) * PLANE;

      for (index = 0; index < TRIPLES; index = index + 1) begin : g_adder
        wire [WIDTH-1:0] a = plane[BASE + (3*index)*WIDTH   +: WIDTH];
        wire [WIDTH-1:0] b = plane[BASE + (3*index+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] c = plane[BASE + (3*index+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

        assign plane[NEXT + (2*index)*WIDTH   +: WIDTH] = a ^ b ^ c;
        assign plane[NEXT + (2*index+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      for (index = 3 * TRIPLES; index < COUNT; index = index + 1) begin : g_pass
        assign plane[NEXT + (index - TRIPLES)*WIDTH +: WIDTH] = plane[BASE + index*WIDTH +: WIDTH];
      end

      if (KEPT < ROWS) begin : g_unused
        assign plane[NEXT + KEPT*WIDTH +: (ROWS-KEPT)*WIDTH] = {(ROWS-KEPT)*WIDTH{1'b0}};
      end
    end
  endgenerate

  assign sum = plane[LEVELS*PLANE +: WIDTH];

  generate
    if (ROWS > 1) begin : g_carry
      assign carry = plane[LEVELS*PLANE + WIDTH +: WIDTH];
    end else begin : g_single
      assign carry = {WIDTH{1'b0}};
    end
  endgenerate

endmodule
