module qpe_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        write_enable,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:2] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic address_held;
  logic data_held;
  logic address_handshake;
  logic data_handshake;
  logic address_held_next;
  logic data_held_next;
  logic response_next;
  logic read_handshake;
  logic read_pending_next;
  logic write_failed;
  logic read_failed;

  // only OKAY and SLVERR are returned, so bit 0 of each response is 0
  assign s_axi_bresp = {write_failed, 1'b0};
  assign s_axi_rresp = {read_failed, 1'b0};

  // write channels
  // registers are whole words, so the byte offset is not held
  assign address_handshake = s_axi_awvalid & s_axi_awready;
  assign data_handshake = s_axi_wvalid & s_axi_wready;
  assign write_enable = address_held & data_held;

  assign address_held_next = (address_held & ~write_enable) | address_handshake;
  assign data_held_next = (data_held & ~write_enable) | data_handshake;
  assign response_next = write_enable | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axi_awready <= ~address_held_next & ~response_next;
      s_axi_wready <= ~data_held_next & ~response_next;
      s_axi_bvalid <= response_next;
    end
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 10'd0;
    end else if (address_handshake) begin
      write_address <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 32'd0;
      write_strobe <= 4'd0;
    end else if (data_handshake) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_failed <= 1'b0;
    end else if (write_enable) begin
      write_failed <= write_error;
    end
  end

  // read channels
  assign read_address = s_axi_araddr[11:2];
  assign read_handshake = s_axi_arvalid & s_axi_arready;
  assign read_pending_next = read_handshake | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= ~read_pending_next;
      s_axi_rvalid <= read_pending_next;
    end
  end

  // the value is taken at the address handshake, so a write at the same edge
  // is not yet visible
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= 32'd0;
      read_failed <= 1'b0;
    end else if (read_handshake) begin
      s_axi_rdata <= read_data;
      read_failed <= read_error;
    end
  end

endmodule
