// Fixed task order of the solve, one entry handed out for each take.
module dpd_solver_dispatch (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       take,
  output logic [2:0] kind,      // 0 end, 1 pivot row, 2 factor row, 3 forward row, 4 back row
  output logic [4:0] row,
  output logic [4:0] column
);

  localparam logic [2:0] KIND_END = 3'd0;
  localparam logic [2:0] KIND_PIVOT = 3'd1;
  localparam logic [2:0] KIND_FACTOR = 3'd2;
  localparam logic [2:0] KIND_FORWARD = 3'd3;
  localparam logic [2:0] KIND_BACK = 3'd4;

  localparam logic [1:0] STAGE_FIRST = 2'd0;
  localparam logic [1:0] STAGE_COLUMNS = 2'd1;
  localparam logic [1:0] STAGE_BACK = 2'd2;
  localparam logic [1:0] STAGE_END = 2'd3;

  logic [1:0] stage;
  logic [4:0] column_index;
  logic [4:0] slot;
  logic [4:0] back_row;

  // Column j hands out Q(j+1), Q(j+2), Z(j), Q(j+3), PV(j+1), Q(j+4) .. Q(23).
  function automatic logic present(input logic [4:0] j, input logic [5:0] s);
    logic [6:0] sum;
    sum = {2'b00, j} + {1'b0, s};
    case (s)
      6'd0: present = j <= 5'd22;
      6'd1: present = j <= 5'd21;
      6'd2: present = j != 5'd0;
      6'd3: present = j <= 5'd20;
      6'd4: present = j != 5'd23;
      default: present = sum <= 7'd24;
    endcase
  endfunction

  // NEXT ENTRY

  logic [5:0] slot_plus_1;
  logic [5:0] slot_plus_2;
  logic [5:0] slot_plus_3;

  assign slot_plus_1 = {1'b0, slot} + 6'd1;
  assign slot_plus_2 = {1'b0, slot} + 6'd2;
  assign slot_plus_3 = {1'b0, slot} + 6'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= STAGE_END;
      column_index <= '0;
      slot <= '0;
      back_row <= '0;
    end else if (start) begin
      stage <= STAGE_FIRST;
      column_index <= '0;
      slot <= '0;
      back_row <= 5'd23;
    end else if (take) begin
      case (stage)
        STAGE_FIRST: begin
          stage <= STAGE_COLUMNS;
        end
        STAGE_COLUMNS: begin
          if (present(column_index, slot_plus_1)) begin
            slot <= slot_plus_1[4:0];
          end else if (present(column_index, slot_plus_2)) begin
            slot <= slot_plus_2[4:0];
          end else if (present(column_index, slot_plus_3)) begin
            slot <= slot_plus_3[4:0];
          end else if (column_index == 5'd23) begin
            stage <= STAGE_BACK;
          end else begin
            column_index <= column_index + 5'd1;
            slot <= (column_index == 5'd22) ? 5'd2 : 5'd0;
          end
        end
        STAGE_BACK: begin
          if (back_row == 5'd0) begin
            stage <= STAGE_END;
          end
          back_row <= back_row - 5'd1;
        end
        default: begin
          stage <= STAGE_END;
        end
      endcase
    end
  end

  // ENTRY DECODE

  always_comb begin
    kind = KIND_END;
    row = '0;
    column = column_index;
    case (stage)
      STAGE_FIRST: begin
        kind = KIND_PIVOT;
        column = '0;
      end
      STAGE_COLUMNS: begin
        case (slot)
          5'd2: begin
            kind = KIND_FORWARD;
            row = column_index;
          end
          5'd4: begin
            kind = KIND_PIVOT;
            row = column_index + 5'd1;
            column = column_index + 5'd1;
          end
          5'd0, 5'd1: begin
            kind = KIND_FACTOR;
            row = column_index + slot + 5'd1;
          end
          5'd3: begin
            kind = KIND_FACTOR;
            row = column_index + 5'd3;
          end
          default: begin
            kind = KIND_FACTOR;
            row = column_index + slot - 5'd1;
          end
        endcase
      end
      STAGE_BACK: begin
        kind = KIND_BACK;
        row = back_row;
        column = back_row;
      end
      default: begin
        kind = KIND_END;
      end
    endcase
  end

endmodule
