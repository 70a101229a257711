// One transform lane makes the dot product of up to eight butterfly terms with one row of
// the transform matrix, then rounds, shifts and clips to 16 bits. Each constant comes from
// the table as four radix-4 Booth digits, registered a cycle ahead of its terms, so a term
// gives four partial products. The first stage reduces the 32 partial products to four
// rows, the second adds the table's constant addend and leaves two, and the last two
// stages add, shift and clip.
module xform_lane
  import tq_pkg::*;
#(
  parameter int LANE = 0,
  parameter int SAMPLE_WIDTH = 11,
  parameter int SHIFT_OFFSET = 0
) (
  input logic clk,
  input logic [1:0] next_size,
  input logic [GROUP_BITS-1:0] next_group,
  input logic [7:0][SAMPLE_WIDTH:0] terms,
  output logic [15:0] result
);

  localparam int TERM_WIDTH = SAMPLE_WIDTH + 1;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + 10;
  localparam int PRODUCTS = 32;

  logic [31:0] negative;
  logic [31:0] one;
  logic [31:0] two;
  logic [31:0] negative_q;
  logic [31:0] one_q;
  logic [31:0] two_q;
  logic [1:0] size_q0;
  logic [GROUP_BITS-1:0] group_q0;
  logic [SUM_WIDTH-1:0] addend;
  logic [PRODUCTS-1:0][SUM_WIDTH-1:0] partial;
  logic [3:0][SUM_WIDTH-1:0] first_rows;
  logic [3:0][SUM_WIDTH-1:0] first_rows_q;
  logic [4:0][SUM_WIDTH-1:0] second_in;
  logic [1:0][SUM_WIDTH-1:0] second_rows;
  logic [1:0][SUM_WIDTH-1:0] second_rows_q;
  logic signed [SUM_WIDTH-1:0] total_q;
  logic [1:0] size_q1;
  logic [GROUP_BITS-1:0] group_q1;
  logic [1:0] size_q2;
  logic [1:0] size_q3;
  logic signed [SUM_WIDTH-1:0] shifted;
  logic [15:0] clipped;

  booth_coefficient_rom #(
    .LANE(LANE),
    .TERM_WIDTH(TERM_WIDTH),
    .SUM_WIDTH(SUM_WIDTH),
    .SHIFT_OFFSET(SHIFT_OFFSET)
  ) u_rom (
    .digit_size(next_size),
    .digit_group(next_group),
    .addend_size(size_q1),
    .addend_group(group_q1),
    .negative(negative),
    .one(one),
    .two(two),
    .addend(addend)
  );

  // Table digits
  always_ff @(posedge clk) begin
    negative_q <= negative;
    one_q <= one;
    two_q <= two;
    size_q0 <= next_size;
    group_q0 <= next_group;
  end

  // Partial products
  // The sign bit of each product is inverted and the addend takes off the offset this adds,
  // so no product needs sign extension. The addend also holds the +1 of every negated
  // product, because the digits are constants of the table entry.
  always_comb begin
    logic [TERM_WIDTH-1:0] value;
    logic [TERM_WIDTH:0] term;
    logic [TERM_WIDTH:0] multiple;
    logic [TERM_WIDTH:0] product;
    for (int i = 0; i < 8; i++) begin
      value = terms[i];
      term = {value[TERM_WIDTH-1], value};
      for (int j = 0; j < 4; j++) begin
        multiple = ({(TERM_WIDTH+1){one_q[4*i+j]}} & term) | ({(TERM_WIDTH+1){two_q[4*i+j]}} & {term[TERM_WIDTH-1:0], 1'b0});
        product = multiple ^ {(TERM_WIDTH+1){negative_q[4*i+j]}};
        partial[4*i+j] = SUM_WIDTH'({~product[TERM_WIDTH], product[TERM_WIDTH-1:0]}) << (2 * j);
      end
    end
  end

  // First tree stage
  compressor_tree #(
    .ROWS_IN(PRODUCTS),
    .ROWS_OUT(4),
    .WIDTH(SUM_WIDTH)
  ) u_first_tree (
    .rows_in(partial),
    .rows_out(first_rows)
  );

  always_ff @(posedge clk) begin
    first_rows_q <= first_rows;
    size_q1 <= size_q0;
    group_q1 <= group_q0;
  end

  // Second tree stage
  assign second_in = {addend, first_rows_q};

  compressor_tree #(
    .ROWS_IN(5),
    .ROWS_OUT(2),
    .WIDTH(SUM_WIDTH)
  ) u_second_tree (
    .rows_in(second_in),
    .rows_out(second_rows)
  );

  always_ff @(posedge clk) begin
    second_rows_q <= second_rows;
    size_q2 <= size_q1;
  end

  // Carry-propagate adder
  always_ff @(posedge clk) begin
    total_q <= second_rows_q[0] + second_rows_q[1];
    size_q3 <= size_q2;
  end

  // Shift and clip
  always_comb begin
    case (size_q3)
      2'd0: shifted = total_q >>> (SHIFT_OFFSET + 2);
      2'd1: shifted = total_q >>> (SHIFT_OFFSET + 3);
      default: shifted = total_q >>> (SHIFT_OFFSET + 4);
    endcase
    if (shifted > 32767) begin
      clipped = 16'h7fff;
    end else if (shifted < -32768) begin
      clipped = 16'h8000;
    end else begin
      clipped = shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    result <= clipped;
  end

endmodule
