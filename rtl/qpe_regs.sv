module qpe_regs #(
  parameter int LANES = 2,
  parameter int FMA_LATENCY = 5
) (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [11:2] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [11:2] read_address,
  output logic [31:0] read_data,
  output logic        read_error,
  output logic [4:0]  size_n,
  output logic [3:0]  size_nx,
  output logic [2:0]  size_nu,
  output logic [15:0] iter_limit,
  output logic [31:0] grad_tol,
  output logic [31:0] armijo_c,
  output logic [31:0] pivot_floor,
  output logic        abort_pulse,
  input  logic [31:0] status,
  input  logic [15:0] iterations,
  input  logic [19:0] trials,
  input  logic [15:0] pivot_flags,
  input  logic [31:0] solve_cycles,
  input  logic [31:0] iter_cycles,
  input  logic        done_event,
  output logic        irq
);

  // register numbers, byte address over four
  localparam logic [9:0] REG_CTRL = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_SIZE = 10'h002;
  localparam logic [9:0] REG_ITER_LIMIT = 10'h003;
  localparam logic [9:0] REG_GRAD_TOL = 10'h004;
  localparam logic [9:0] REG_ARMIJO_C = 10'h005;
  localparam logic [9:0] REG_PIVOT_FLOOR = 10'h006;
  localparam logic [9:0] REG_ITERATIONS = 10'h007;
  localparam logic [9:0] REG_TRIALS = 10'h008;
  localparam logic [9:0] REG_PIVOT_FLAGS = 10'h009;
  localparam logic [9:0] REG_SOLVE_CYCLES = 10'h00A;
  localparam logic [9:0] REG_ITER_CYCLES = 10'h00B;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'h00C;
  localparam logic [9:0] REG_IRQ_STATUS = 10'h00D;
  localparam logic [9:0] REG_CONFIG = 10'h00E;
  localparam logic [9:0] REG_LAST = REG_CONFIG;

  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(FMA_LATENCY), 2'd0, 2'(LANES)};

  logic        write_size;
  logic        write_iter_limit;
  logic        write_grad_tol;
  logic        write_armijo_c;
  logic        write_pivot_floor;
  logic        write_irq_enable;
  logic        irq_clear;
  logic        irq_enable;
  logic        irq_enable_next;
  logic        irq_done;
  logic        irq_done_next;

  assign write_error = write_address > REG_LAST;
  assign read_error = read_address > REG_LAST;

  assign write_size = write_enable & (write_address == REG_SIZE);
  assign write_iter_limit = write_enable & (write_address == REG_ITER_LIMIT);
  assign write_grad_tol = write_enable & (write_address == REG_GRAD_TOL);
  assign write_armijo_c = write_enable & (write_address == REG_ARMIJO_C);
  assign write_pivot_floor = write_enable & (write_address == REG_PIVOT_FLOOR);
  assign write_irq_enable = write_enable & (write_address == REG_IRQ_ENABLE) & write_strobe[0];
  assign irq_clear = write_enable & (write_address == REG_IRQ_STATUS) & write_strobe[0] & write_data[0];

  // solve parameters
  // these and the abort pulse are read in the clk domain, so they reset
  // synchronously and change only on an aclk edge
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      size_n <= 5'd16;
      size_nx <= 4'd8;
      size_nu <= 3'd4;
    end else if (write_size) begin
      if (write_strobe[0]) begin
        size_n <= write_data[4:0];
      end
      if (write_strobe[1]) begin
        size_nx <= write_data[11:8];
      end
      if (write_strobe[2]) begin
        size_nu <= write_data[18:16];
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      iter_limit <= 16'h0014;
    end else if (write_iter_limit) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (write_strobe[lane]) begin
          iter_limit[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      grad_tol <= 32'h38D1_B717;
    end else if (write_grad_tol) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strobe[lane]) begin
          grad_tol[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      armijo_c <= 32'h38D1_B717;
    end else if (write_armijo_c) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strobe[lane]) begin
          armijo_c[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      pivot_floor <= 32'h2EDB_E6FF;
    end else if (write_pivot_floor) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strobe[lane]) begin
          pivot_floor[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  // abort command, one aclk cycle long
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      abort_pulse <= 1'b0;
    end else begin
      abort_pulse <= write_enable & (write_address == REG_CTRL) & write_strobe[0] & write_data[0];
    end
  end

  // interrupt
  // the done event covers exactly one aclk edge, and a clear at that edge
  // loses so that no interrupt is lost
  assign irq_done_next = done_event | (irq_done & ~irq_clear);
  assign irq_enable_next = write_irq_enable ? write_data[0] : irq_enable;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_done <= 1'b0;
      irq_enable <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_done <= irq_done_next;
      irq_enable <= irq_enable_next;
      irq <= irq_done_next & irq_enable_next;
    end
  end

  // read multiplexer
  always_comb begin
    case (read_address)
      REG_STATUS: read_data = status;
      REG_SIZE: read_data = {13'd0, size_nu, 4'd0, size_nx, 3'd0, size_n};
      REG_ITER_LIMIT: read_data = {16'd0, iter_limit};
      REG_GRAD_TOL: read_data = grad_tol;
      REG_ARMIJO_C: read_data = armijo_c;
      REG_PIVOT_FLOOR: read_data = pivot_floor;
      REG_ITERATIONS: read_data = {16'd0, iterations};
      REG_TRIALS: read_data = {12'd0, trials};
      REG_PIVOT_FLAGS: read_data = {16'd0, pivot_flags};
      REG_SOLVE_CYCLES: read_data = solve_cycles;
      REG_ITER_CYCLES: read_data = iter_cycles;
      REG_IRQ_ENABLE: read_data = {31'd0, irq_enable};
      REG_IRQ_STATUS: read_data = {31'd0, irq_done};
      REG_CONFIG: read_data = CONFIG_VALUE;
      default: read_data = 32'd0;
    endcase
  end

endmodule
