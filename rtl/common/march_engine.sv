// March C- sequencer driving the BIST pins of one or two SRAM ports.
module march_engine #(
  parameter int ADDR_WIDTH = 9,
  parameter int PORTS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  active,
  output logic [PORTS-1:0]      port_en,
  output logic                  men,
  output logic                  wen,
  output logic                  ren,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic                  data,
  output logic                  compare,
  output logic                  expect_bit
);

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_OPEN,   // BIST_EN high, no access
    PH_MARCH,
    PH_DRAIN,  // BIST_EN high, compare of the last read
    PH_FLUSH,  // BIST_EN low, fail bits still on their way
    PH_CLOSE
  } phase_t;

  localparam logic [ADDR_WIDTH-1:0] ADDR_LAST = '1;
  localparam logic LAST_PORT = 1'(PORTS - 1);

  phase_t phase;
  logic [2:0] element;
  logic second;  // second operation of a read-write element
  logic port;
  logic restart;

  logic access;
  logic single_op;
  logic op_last;
  logic write_op;
  logic descending;
  logic next_descending;
  logic element_end;
  logic march_end;

  // ELEMENT DECODE
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign access = phase == PH_MARCH;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;

  always_comb begin
    case (element)
      3'd0: write_op = 1'b1;
      3'd5: write_op = 1'b0;
      default: write_op = second;
    endcase
  end

  always_comb begin
    case (element)
      3'd1: data = second;
      3'd2: data = ~second;
      3'd3: data = second;
      3'd4: data = ~second;
      default: data = 1'b0;
    endcase
  end

  assign single_op = element == 3'd0 || element == 3'd5;
  assign op_last = single_op || second;
  assign element_end = op_last && addr == (descending ? '0 : ADDR_LAST);
  assign march_end = element_end && element == 3'd5;

  // BUS
  assign active = phase != PH_IDLE;
  assign men = access;
  assign wen = access && write_op;
  assign ren = access && !write_op;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_en[p] = (phase == PH_OPEN || phase == PH_MARCH || phase == PH_DRAIN) && port == 1'(p);
    end
  end

  // READ COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      compare <= ren;
      expect_bit <= data;
    end
  end

  // SEQUENCE
  // A restart in mid-march passes through DRAIN first, so BIST_EN never
  // changes next to an access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      element <= 3'd0;
      second <= 1'b0;
      port <= 1'b0;
      restart <= 1'b0;
      addr <= '0;
    end else if (start && phase == PH_MARCH) begin
      phase <= PH_DRAIN;
      restart <= 1'b1;
    end else if (start || (phase == PH_DRAIN && restart)) begin
      phase <= PH_OPEN;
      element <= 3'd0;
      second <= 1'b0;
      port <= 1'b0;
      restart <= 1'b0;
      addr <= '0;
    end else begin
      case (phase)
        PH_OPEN: begin
          phase <= PH_MARCH;
        end

        PH_MARCH: begin
          if (march_end) begin
            phase <= PH_DRAIN;
          end else if (!op_last) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
            end
            // Elements that keep their direction wrap around, the others
            // start again on the address they ended on.
            if (!element_end || descending == next_descending) begin
              addr <= descending ? addr - 1'b1 : addr + 1'b1;
            end
          end
        end

        PH_DRAIN: begin
          if (port != LAST_PORT) begin
            phase <= PH_OPEN;
            element <= 3'd0;
            port <= port + 1'b1;
            addr <= '0;
          end else begin
            phase <= PH_FLUSH;
          end
        end

        PH_FLUSH: begin
          phase <= PH_CLOSE;
        end

        PH_CLOSE: begin
          phase <= PH_IDLE;
        end

        default: begin
          phase <= PH_IDLE;
        end
      endcase
    end
  end

endmodule
