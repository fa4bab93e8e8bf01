// =====================================================================
// vtx_mbist.sv: March C- controller for the partition's macros
// =====================================================================

module vtx_mbist
  import vtx_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,

  // Control
  input  logic               start,
  input  logic               run,
  output logic               active,
  output logic               finished,
  output logic               complete,
  output logic [MACROS-1:0]  fail,

  // BIST enable of every macro
  output logic               bist_en,

  // Time-table BIST port
  output logic               table_men,
  output logic               table_wen,
  output logic               table_ren,
  output logic [8:0]         table_addr,
  output logic               table_value,
  input  logic               table_zero,
  input  logic               table_one,

  // Bank BIST ports
  output logic               bank_a_men,
  output logic               bank_b_men,
  output logic               bank_wen,
  output logic               bank_ren,
  output logic [7:0]         bank_addr,
  output logic               bank_value,
  input  logic [BANKS-1:0]   a_zero,
  input  logic [BANKS-1:0]   a_one,
  input  logic [BANKS-1:0]   b_zero,
  input  logic [BANKS-1:0]   b_one
);

  typedef enum logic [2:0] {
    OFF,
    ENTER,
    MARCH,
    STOP,
    LEAVE
  } state_t;

  typedef struct packed {
    logic [2:0] element;
    logic [8:0] address;
    logic       write;
  } step_t;

  logic             gated_clk;
  logic             enable;
  state_t           state;

  logic [2:0]       table_element;
  logic             table_last;
  step_t            table_next;
  logic [2:0]       bank_element;
  logic             bank_pass;
  logic             bank_turn;
  logic             bank_last;
  step_t            bank_next;

  logic [1:0]       table_check;
  logic [1:0]       table_expect;
  logic [1:0]       a_check;
  logic [1:0]       b_check;
  logic [1:0]       bank_expect;
  logic [1:0]       last;
  logic             table_miss;
  logic [BANKS-1:0] a_miss;
  logic [BANKS-1:0] b_miss;

  // ---------------------------------------------------------------------
  // March C- sequence
  // ---------------------------------------------------------------------

  // Elements 0 to 5: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  function automatic step_t next_step(input step_t now, input logic [8:0] top);
    step_t next;
    logic  down;
    logic  edge_reached;
    next         = now;
    down         = now.element == 3'd3 || now.element == 3'd4;
    edge_reached = down ? now.address == 9'd0 : now.address == top;
    if (now.element >= 3'd1 && now.element <= 3'd4 && !now.write) begin
      next.write = 1'b1;
    end else if (!edge_reached) begin
      next.address = down ? now.address - 9'd1 : now.address + 9'd1;
      next.write   = now.element == 3'd0;
    end else begin
      next.element = now.element == 3'd5 ? 3'd0 : now.element + 3'd1;
      next.address = next.element == 3'd3 || next.element == 3'd4 ? top : 9'd0;
      next.write   = next.element == 3'd0;
    end
    return next;
  endfunction

  // Written word for a write, expected word for a read
  function automatic logic step_value(input logic [2:0] element, input logic write);
    if (write) begin
      return element == 3'd1 || element == 3'd3;
    end
    return element == 3'd2 || element == 3'd4;
  endfunction

  // The time table runs once over 512 words, each bank twice over 256
  // words (port A, then port B), so both take 5,120 operations.
  assign table_next = next_step({table_element, table_addr, table_wen}, 9'd511);
  assign bank_next  = next_step({bank_element, 1'b0, bank_addr, bank_wen}, 9'd255);
  assign table_last = table_element == 3'd5 && table_addr == 9'd511;
  assign bank_turn  = !bank_pass && bank_element == 3'd5 && bank_addr == 8'd255;
  assign bank_last  = bank_pass && bank_element == 3'd5 && bank_addr == 8'd255;

  // ---------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------

  assign active   = state != OFF;
  assign finished = state == LEAVE;
  assign enable   = reset || start || active || complete;

  vtx_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------
  // Entry, run and exit
  // ---------------------------------------------------------------------

  // The macros allow no operation in the cycle before or after BIST_EN
  // changes. Reset therefore drops the memory enables at once and BIST_EN
  // one cycle later, and then leaves through STOP like an abort.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state      <= STOP;
      bist_en    <= bist_en && (table_men || bank_a_men || bank_b_men);
      table_men  <= 1'b0;
      bank_a_men <= 1'b0;
      bank_b_men <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          if (start) begin
            state   <= ENTER;
            bist_en <= 1'b1;
          end
        end
        ENTER: begin
          if (run) begin
            state      <= MARCH;
            table_men  <= 1'b1;
            bank_a_men <= 1'b1;
          end else begin
            state <= STOP;
          end
        end
        MARCH: begin
          if (!run || table_last) begin
            state      <= STOP;
            table_men  <= 1'b0;
            bank_a_men <= 1'b0;
            bank_b_men <= 1'b0;
          end else if (bank_turn) begin
            bank_a_men <= 1'b0;
            bank_b_men <= 1'b1;
          end
        end
        STOP: begin
          state   <= LEAVE;
          bist_en <= 1'b0;
        end
        LEAVE: begin
          state <= OFF;
        end
        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // Operation registers
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      table_wen <= 1'b0;
      bank_wen  <= 1'b0;
    end else if (state == ENTER) begin
      table_element <= 3'd0;
      table_addr    <= 9'd0;
      table_wen     <= 1'b1;
      table_ren     <= 1'b0;
      table_value   <= 1'b0;
      bank_element  <= 3'd0;
      bank_pass     <= 1'b0;
      bank_addr     <= 8'd0;
      bank_wen      <= 1'b1;
      bank_ren      <= 1'b0;
      bank_value    <= 1'b0;
    end else if (state == MARCH) begin
      table_element <= table_next.element;
      table_addr    <= table_next.address;
      table_wen     <= table_next.write;
      table_ren     <= !table_next.write;
      table_value   <= step_value(table_next.element, table_next.write);
      bank_element  <= bank_next.element;
      bank_addr     <= bank_next.address[7:0];
      bank_wen      <= bank_next.write;
      bank_ren      <= !bank_next.write;
      bank_value    <= step_value(bank_next.element, bank_next.write);
      if (bank_turn) begin
        bank_pass <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Compare, two cycles after the read command
  // ---------------------------------------------------------------------

  assign table_miss = table_expect[1] ? !table_one : !table_zero;
  assign a_miss     = bank_expect[1] ? ~a_one : ~a_zero;
  assign b_miss     = bank_expect[1] ? ~b_one : ~b_zero;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      table_check <= 2'b00;
      a_check     <= 2'b00;
      b_check     <= 2'b00;
      last        <= 2'b00;
      complete    <= 1'b0;
    end else begin
      table_check <= {table_check[0], table_men && table_ren};
      a_check     <= {a_check[0], bank_a_men && bank_ren};
      b_check     <= {b_check[0], bank_b_men && bank_ren};
      last        <= {last[0], state == MARCH && table_last};
      complete    <= last[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    table_expect <= {table_expect[0], table_value};
    bank_expect  <= {bank_expect[0], bank_value};
  end

  always_ff @(posedge gated_clk) begin
    if (state == ENTER) begin
      fail <= '0;
    end else begin
      fail[0]       <= fail[0] || table_check[1] && table_miss;
      fail[BANKS:1] <= fail[BANKS:1] | {BANKS{a_check[1]}} & a_miss | {BANKS{b_check[1]}} & b_miss;
    end
  end

endmodule
