// Sub-pixel peak fit

module subpixel_fit #(
  parameter int WIDTH = 29
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [WIDTH-1:0]  m_minus,
  input  logic [WIDTH-1:0]  m_center,
  input  logic [WIDTH-1:0]  m_plus,
  output logic              ready,
  output logic signed [4:0] fraction
);

  // The remainder stays below 32 * den, and den below 2 * 2^WIDTH.
  localparam int DEN_WIDTH = WIDTH + 1;
  localparam int REM_WIDTH = WIDTH + 6;

  logic [2:0]           phase;
  logic [DEN_WIDTH-1:0] den;
  logic [REM_WIDTH-1:0] work;
  logic                 negative;
  logic [3:0]           quotient;
  logic [REM_WIDTH-1:0] operand_x;
  logic [REM_WIDTH-1:0] operand_y;
  logic                 carry_in;
  logic [REM_WIDTH:0]   total;
  logic                 fits;

  // sequence the steps
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= '0;
      ready <= 1'b0;
    end else begin
      ready <= phase == 3'd7;
      if (start)
        phase <= 3'd1;
      else if (phase != '0)
        phase <= phase + 3'd1;
    end

  // share one adder
  // The inputs must hold until ready. The steps are num = mp - mm,
  // den = 2 m0 - mp - mm in two steps, 16|num| + den, and four restoring
  // steps against 16 den, each kept when it does not borrow.
  always_comb begin
    operand_x = REM_WIDTH'(m_plus);
    operand_y = ~REM_WIDTH'(m_minus);
    carry_in = 1'b1;
    case (phase)
      3'd1: begin
        operand_x = REM_WIDTH'({m_center, 1'b0});
        operand_y = ~REM_WIDTH'(m_plus);
      end
      3'd2: begin
        operand_x = REM_WIDTH'(den);
      end
      3'd3: begin
        operand_x = REM_WIDTH'(den);
        operand_y = {(REM_WIDTH - 4)'(signed'(work[DEN_WIDTH-1:0])), 4'b0} ^ {REM_WIDTH{work[DEN_WIDTH-1]}};
        carry_in = work[DEN_WIDTH-1];
      end
      3'd4, 3'd5, 3'd6, 3'd7: begin
        operand_x = work;
        operand_y = ~{1'b0, den, 4'b0};
      end
      default: ;
    endcase
  end

  assign total = {1'b0, operand_x} + {1'b0, operand_y} + (REM_WIDTH + 1)'(carry_in);
  assign fits = total[REM_WIDTH];

  // Reset the datapath too. The mapped adder and its operand select can
  // carry an unknown start value of den or work into every later fit in a
  // four-state simulation, although the selected operands are known.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      den <= '0;
      work <= '0;
      negative <= 1'b0;
      quotient <= '0;
    end else begin
      case (phase)
        3'd0:
          if (start)
            work <= total[REM_WIDTH-1:0];
        3'd1, 3'd2:
          den <= total[DEN_WIDTH-1:0];
        3'd3: begin
          negative <= work[DEN_WIDTH-1];
          work <= total[REM_WIDTH-1:0];
          quotient <= '0;
        end
        default: begin
          work <= {fits ? total[REM_WIDTH-2:0] : work[REM_WIDTH-2:0], 1'b0};
          quotient <= {quotient[2:0], fits};
        end
      endcase
    end

  assign fraction = negative ? -{1'b0, quotient} : {1'b0, quotient};

endmodule
