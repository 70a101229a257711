// Radix-4 Booth digits of the transform constants for one lane, and the lane's constant addend
module booth_coefficient_rom
  import tq_pkg::*;
#(
  parameter int LANE = 0,
  parameter int TERM_WIDTH = 12,
  parameter int SUM_WIDTH = 21,
  parameter int SHIFT_OFFSET = 0
) (
  input logic [1:0] digit_size,
  input logic [GROUP_BITS-1:0] digit_group,
  input logic [1:0] addend_size,
  input logic [GROUP_BITS-1:0] addend_group,
  output logic [31:0] negative,
  output logic [31:0] one,
  output logic [31:0] two,
  output logic [SUM_WIDTH-1:0] addend
);

  // IEEE 1857.4 integer transform, first half of every row not derived from a smaller size
  function automatic int m4_half(int row, int term);
    case (2 * row + term)
      0: return 32;
      1: return 32;
      2: return 42;
      3: return 17;
      4: return 32;
      5: return -32;
      6: return 17;
      default: return -42;
    endcase
  endfunction

  function automatic int m8_odd_half(int row, int term);
    case (4 * row + term)
      0: return 44;
      1: return 38;
      2: return 25;
      3: return 9;
      4: return 38;
      5: return -9;
      6: return -44;
      7: return -25;
      8: return 25;
      9: return -44;
      10: return 9;
      11: return 38;
      12: return 9;
      13: return -25;
      14: return 38;
      default: return -44;
    endcase
  endfunction

  function automatic int m16_odd_half(int row, int term);
    case (8 * row + term)
      0: return 45;
      1: return 43;
      2: return 40;
      3: return 35;
      4: return 29;
      5: return 21;
      6: return 13;
      7: return 4;
      8: return 43;
      9: return 29;
      10: return 4;
      11: return -21;
      12: return -40;
      13: return -45;
      14: return -35;
      15: return -13;
      16: return 40;
      17: return 4;
      18: return -35;
      19: return -43;
      20: return -13;
      21: return 29;
      22: return 45;
      23: return 21;
      24: return 35;
      25: return -21;
      26: return -43;
      27: return 4;
      28: return 45;
      29: return 13;
      30: return -40;
      31: return -29;
      32: return 29;
      33: return -40;
      34: return -13;
      35: return 45;
      36: return -4;
      37: return -43;
      38: return 21;
      39: return 35;
      40: return 21;
      41: return -45;
      42: return 29;
      43: return 13;
      44: return -43;
      45: return 35;
      46: return 4;
      47: return -40;
      48: return 13;
      49: return -35;
      50: return 45;
      51: return -40;
      52: return 21;
      53: return 4;
      54: return -29;
      55: return 43;
      56: return 4;
      57: return -13;
      58: return 21;
      59: return -29;
      60: return 35;
      61: return -40;
      62: return 43;
      default: return -45;
    endcase
  endfunction

  // Even rows of M_N come from M_N/2, and the second half mirrors the first
  function automatic int coefficient(int points, int frequency, int term);
    int n;
    int f;
    int i;
    int sign;
    n = points;
    f = frequency;
    i = term;
    sign = 1;
    for (int step = 0; step < 3; step++) begin
      if (i >= n / 2) begin
        if (f % 2 == 1) begin
          sign = -sign;
        end
        i = n - 1 - i;
      end
      if (f % 2 == 0 && n > 4) begin
        f = f / 2;
        n = n / 2;
      end
    end
    if (n == 4) begin
      return sign * m4_half(f, i);
    end else if (n == 8) begin
      return sign * m8_odd_half(f / 2, i);
    end
    return sign * m16_odd_half(f / 2, i);
  endfunction

  // Digit j of a 7-bit constant, -2..2
  function automatic int booth_digit(int value, int j);
    int high;
    int middle;
    int low;
    high = (value >>> (2 * j + 1)) & 1;
    middle = (value >>> (2 * j)) & 1;
    low = (j == 0) ? 0 : ((value >>> (2 * j - 1)) & 1);
    return middle + low - 2 * high;
  endfunction

  // Entry {size, group} holds frequency LANES group + LANE of the (4 << size)-point
  // transform. Size 3 is not used.
  localparam int GROUPS = 1 << GROUP_BITS;
  localparam int ENTRIES = 4 * GROUPS;

  function automatic int entry_points(int entry);
    return 4 << (entry / GROUPS);
  endfunction

  function automatic bit entry_used(int entry);
    return (entry / GROUPS < 3) && (entry % GROUPS < entry_points(entry) / LANES);
  endfunction

  function automatic int entry_constant(int entry, int term);
    int points;
    points = entry_points(entry);
    if (!entry_used(entry) || term >= points / 2) begin
      return 0;
    end
    return coefficient(points, LANES * (entry % GROUPS) + LANE, term);
  endfunction

  // 32-bit entries, kind 0 negative, 1 one, 2 two
  function automatic logic [32*ENTRIES-1:0] build_digits(int kind);
    logic [32*ENTRIES-1:0] entries;
    logic [31:0] bits;
    int digit;
    for (int e = 0; e < ENTRIES; e++) begin
      bits = '0;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 4; j++) begin
          digit = booth_digit(entry_constant(e, i), j);
          if (kind == 0) begin
            bits[4*i+j] = (digit < 0);
          end else if (kind == 1) begin
            bits[4*i+j] = (digit == 1 || digit == -1);
          end else begin
            bits[4*i+j] = (digit == 2 || digit == -2);
          end
        end
      end
      entries[32*e +: 32] = bits;
    end
    return entries;
  endfunction

  // Rounding, the +1 of every negated partial product, and the sign-extension offsets
  function automatic logic [ENTRIES*SUM_WIDTH-1:0] build_addends();
    logic [ENTRIES*SUM_WIDTH-1:0] entries;
    longint total;
    for (int e = 0; e < ENTRIES; e++) begin
      total = 0;
      if (entry_used(e)) begin
        total = longint'(1) << (e / GROUPS + 1 + SHIFT_OFFSET);
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 4; j++) begin
            if (booth_digit(entry_constant(e, i), j) < 0) begin
              total += longint'(1) << (2 * j);
            end
          end
        end
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 4; j++) begin
          total -= longint'(1) << (TERM_WIDTH + 2 * j);
        end
      end
      entries[SUM_WIDTH*e +: SUM_WIDTH] = total[SUM_WIDTH-1:0];
    end
    return entries;
  endfunction

  localparam logic [32*ENTRIES-1:0] NEGATIVE = build_digits(0);
  localparam logic [32*ENTRIES-1:0] ONE = build_digits(1);
  localparam logic [32*ENTRIES-1:0] TWO = build_digits(2);
  localparam logic [ENTRIES*SUM_WIDTH-1:0] ADDEND = build_addends();

  assign negative = NEGATIVE[32*{digit_size, digit_group} +: 32];
  assign one = ONE[32*{digit_size, digit_group} +: 32];
  assign two = TWO[32*{digit_size, digit_group} +: 32];
  assign addend = ADDEND[SUM_WIDTH*{addend_size, addend_group} +: SUM_WIDTH];

endmodule
