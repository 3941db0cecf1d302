// Louvar-CPR AXI4-Lite slave
module cpr_axi
  import cpr_pkg::*;
(
  // INFO[31:24], from the revision field (cpr_revision). A bench
  // of the slave alone that leaves it open reads revision 1.
  input  logic [7:0]  revision = 8'h01,

  input  logic        axi_clk,
  input  logic        s_axi_aresetn,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [15:0] slip_plus,
  input  logic [15:0] slip_minus,
  input  logic [15:0] slip_half,
  output logic        slip_clear,

  output logic        cfg_format,
  output logic [15:0] cfg_ring_inner,
  output logic [15:0] cfg_ring_outer,
  output logic [7:0]  cfg_scale_inner,
  output logic [7:0]  cfg_scale_outer,
  output logic [7:0]  cfg_weight0,
  output logic [7:0]  cfg_weight1,
  output logic [7:0]  cfg_weight2
);

  // register map
  localparam logic [7:0] ADDR_INFO       = 8'h00;
  localparam logic [7:0] ADDR_FORMAT     = 8'h04;
  localparam logic [7:0] ADDR_RING       = 8'h08;
  localparam logic [7:0] ADDR_SCALE      = 8'h0C;
  localparam logic [7:0] ADDR_WEIGHT     = 8'h10;
  localparam logic [7:0] ADDR_SLIP_PLUS  = 8'h14;
  localparam logic [7:0] ADDR_SLIP_MINUS = 8'h18;
  localparam logic [7:0] ADDR_SLIP_HALF  = 8'h1C;
  localparam logic [7:0] ADDR_SLIP_CLEAR = 8'h20;

  logic [31:0] info;
  assign info = {revision, 8'(REACH), 8'(LATENCY), 8'(LANES)};

  logic        format;
  logic [31:0] ring;
  logic [15:0] scale;
  logic [23:0] weight;
  logic        write_accept;
  logic        write_now;
  logic        read_accept;
  logic        read_now;
  logic [31:0] read_value;
  logic        write_error;
  logic        read_error;

  // An address without a register answers SLVERR, a read-only or
  // write-only register OKAY.
  function automatic logic mapped(input logic [7:0] address);
    case (address)
      ADDR_INFO, ADDR_FORMAT, ADDR_RING, ADDR_SCALE, ADDR_WEIGHT,
      ADDR_SLIP_PLUS, ADDR_SLIP_MINUS, ADDR_SLIP_HALF, ADDR_SLIP_CLEAR: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // write handshake
  assign write_accept = s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;
  assign write_now    = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      write_error   <= 1'b0;
    end else begin
      s_axi_awready <= write_accept;
      s_axi_wready  <= write_accept;
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
        write_error  <= ~mapped(s_axi_awaddr);
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // read handshake
  assign read_accept = s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid;
  assign read_now    = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      read_error    <= 1'b0;
    end else begin
      s_axi_arready <= read_accept;
      if (read_now) begin
        s_axi_rvalid <= 1'b1;
        read_error   <= ~mapped(s_axi_araddr);
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // registers
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        old[8*b +: 8] = data[8*b +: 8];
      end
    end
    return old;
  endfunction

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      format <= 1'b0;
      ring   <= 32'h3800_1800;
      scale  <= 16'h0280;
      weight <= 24'h40_4040;
    end else if (write_now) begin
      case (s_axi_awaddr)
        ADDR_FORMAT: if (s_axi_wstrb[0]) format <= s_axi_wdata[0];
        ADDR_RING:   ring   <= merge(ring, s_axi_wdata, s_axi_wstrb);
        ADDR_SCALE:  scale  <= 16'(merge({16'd0, scale}, s_axi_wdata, s_axi_wstrb));
        ADDR_WEIGHT: weight <= 24'(merge({8'd0, weight}, s_axi_wdata, s_axi_wstrb));
        default: ;
      endcase
    end
  end

  // The core clears the counters on the first core edge that sees this
  // request, which is the edge after the handshake.
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      slip_clear <= 1'b0;
    end else begin
      slip_clear <= write_now & (s_axi_awaddr == ADDR_SLIP_CLEAR) & s_axi_wstrb[0] & s_axi_wdata[0];
    end
  end

  // read data
  always_comb begin
    case (s_axi_araddr)
      ADDR_INFO:       read_value = info;
      ADDR_FORMAT:     read_value = {31'd0, format};
      ADDR_RING:       read_value = ring;
      ADDR_SCALE:      read_value = {16'd0, scale};
      ADDR_WEIGHT:     read_value = {8'd0, weight};
      ADDR_SLIP_PLUS:  read_value = {16'd0, slip_plus};
      ADDR_SLIP_MINUS: read_value = {16'd0, slip_minus};
      ADDR_SLIP_HALF:  read_value = {16'd0, slip_half};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_now) begin
      s_axi_rdata <= read_value;
    end
  end

  // configuration outputs
  assign cfg_format      = format;
  assign cfg_ring_inner  = ring[15:0];
  assign cfg_ring_outer  = ring[31:16];
  assign cfg_scale_inner = scale[7:0];
  assign cfg_scale_outer = scale[15:8];
  assign cfg_weight0     = weight[7:0];
  assign cfg_weight1     = weight[15:8];
  assign cfg_weight2     = weight[23:16];

endmodule

