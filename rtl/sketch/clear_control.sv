// Sketch clear sequence

module clear_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_hold,
  input  logic       sketch_empty,
  output logic       clear_write,
  output logic [5:0] clear_address,
  output logic       clear_done
);

  typedef enum logic [1:0] {
    IDLE,
    ZERO,
    DONE
  } state_t;

  state_t state;

  assign clear_write = (state == ZERO);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          clear_address <= '0;
          if (clear_hold && sketch_empty) begin
            state <= ZERO;
          end
        end
        ZERO: begin
          clear_address <= clear_address + 6'd1;
          if (clear_address == 6'd63) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!clear_hold) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      clear_done <= (state == DONE) && clear_hold;
    end
  end

endmodule
