// AXI slave unit testbench
`timescale 1ps/1ps
module cpr_axi_unit_tb;
  import cpr_pkg::*;

  localparam int EDGES = 40000;

  logic        axi_clk = 1'b0;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] slip_plus;
  logic [15:0] slip_minus;
  logic [15:0] slip_half;
  logic        slip_clear;
  logic        cfg_format;
  logic [15:0] cfg_ring_inner;
  logic [15:0] cfg_ring_outer;
  logic [7:0]  cfg_scale_inner;
  logic [7:0]  cfg_scale_outer;
  logic [7:0]  cfg_weight0;
  logic [7:0]  cfg_weight1;
  logic [7:0]  cfg_weight2;

  cpr_axi u_axi (.*);

  always #500 axi_clk = ~axi_clk;

  // register model
  logic [31:0] shadow [9];

  function automatic int index_of(input logic [7:0] address);
    if (address[1:0] != 2'b00 || address > 8'h20) begin
      return -1;
    end
    return int'(address[7:2]);
  endfunction

  function automatic logic [31:0] expected_read(input logic [7:0] address);
    case (address)
      8'h00:   return {8'h01, 8'(REACH), 8'(LATENCY), 8'(LANES)};
      8'h04:   return shadow[1] & 32'h1;
      8'h08:   return shadow[2];
      8'h0C:   return shadow[3] & 32'hFFFF;
      8'h10:   return shadow[4] & 32'hFF_FFFF;
      8'h14:   return {16'd0, slip_plus_before};
      8'h18:   return {16'd0, slip_minus_before};
      8'h1C:   return {16'd0, slip_half_before};
      default: return 32'd0;
    endcase
  endfunction

  // OKAY for every register, read-only and write-only ones included
  function automatic logic [1:0] expected_response(input logic [7:0] address);
    case (address)
      8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20: return 2'b00;
      default: return 2'b10;
    endcase
  endfunction

  task automatic reset_shadow();
    shadow = '{default: 32'd0};
    shadow[2] = 32'h3800_1800;
    shadow[3] = 32'h0000_0280;
    shadow[4] = 32'h0040_4040;
  endtask

  // values seen by the last edge
  logic        aresetn_before;
  logic        awvalid_before;
  logic        wvalid_before;
  logic [7:0]  awaddr_before;
  logic [31:0] wdata_before;
  logic [3:0]  wstrb_before;
  logic        bready_before;
  logic        arvalid_before;
  logic [7:0]  araddr_before;
  logic        rready_before;
  logic        awready_before;
  logic        wready_before;
  logic        bvalid_before;
  logic        arready_before;
  logic        rvalid_before;
  logic [15:0] slip_plus_before;
  logic [15:0] slip_minus_before;
  logic [15:0] slip_half_before;

  int          errors;
  int          writes;
  int          reads;
  int          clears;
  logic [31:0] read_expected;
  logic [1:0]  bresp_expected;
  logic [1:0]  rresp_expected;
  bit          write_seen [256];
  bit          read_seen [256];
  int          addresses_written;
  int          addresses_read;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $error("%0t: %s", $time, message);
      end
    end
  endtask

  task automatic sample();
    aresetn_before    = s_axi_aresetn;
    awvalid_before    = s_axi_awvalid;
    wvalid_before     = s_axi_wvalid;
    awaddr_before     = s_axi_awaddr;
    wdata_before      = s_axi_wdata;
    wstrb_before      = s_axi_wstrb;
    bready_before     = s_axi_bready;
    arvalid_before    = s_axi_arvalid;
    araddr_before     = s_axi_araddr;
    rready_before     = s_axi_rready;
    awready_before    = s_axi_awready;
    wready_before     = s_axi_wready;
    bvalid_before     = s_axi_bvalid;
    arready_before    = s_axi_arready;
    rvalid_before     = s_axi_rvalid;
    slip_plus_before  = slip_plus;
    slip_minus_before = slip_minus;
    slip_half_before  = slip_half;
  endtask

  // check what the last edge did
  task automatic check_edge();
    bit write_now;
    bit read_now;
    check(s_axi_awready == s_axi_wready, "AWREADY and WREADY differ");

    if (!aresetn_before) begin
      check(!s_axi_awready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
            "handshake outputs not low after a reset edge");
      check(!slip_clear, "SLIP_CLEAR request after a reset edge");
      check(s_axi_bresp === 2'b00 && s_axi_rresp === 2'b00, "response bits not OKAY after a reset edge");
      bresp_expected = 2'b00;
      rresp_expected = 2'b00;
      reset_shadow();
      return;
    end

    // write side
    write_now = awready_before & awvalid_before & wvalid_before;
    if (awvalid_before && wvalid_before && !awready_before && !bvalid_before) begin
      check(s_axi_awready, "AWREADY missed its first edge");
    end else begin
      check(!s_axi_awready, "AWREADY rose without both valids and no response waiting");
    end
    if (write_now) begin
      int index;
      writes++;
      bresp_expected = expected_response(awaddr_before);
      addresses_written += !write_seen[awaddr_before];
      write_seen[awaddr_before] = 1;
      check(s_axi_bvalid, "BVALID did not rise at the handshake edge");
      index = index_of(awaddr_before);
      if (index >= 1 && index <= 4) begin
        for (int b = 0; b < 4; b++) begin
          if (wstrb_before[b]) begin
            shadow[index][8*b +: 8] = wdata_before[8*b +: 8];
          end
        end
      end
    end else if (bvalid_before) begin
      check(s_axi_bvalid == !bready_before, "BVALID did not hold until BREADY");
    end else begin
      check(!s_axi_bvalid, "BVALID without a write");
    end

    // the clear request lasts one cycle after its handshake edge
    if (write_now && awaddr_before == 8'h20 && wstrb_before[0] && wdata_before[0]) begin
      clears++;
      check(slip_clear, "SLIP_CLEAR request missing");
    end else begin
      check(!slip_clear, "SLIP_CLEAR request without its write");
    end

    // read side
    read_now = arready_before & arvalid_before;
    if (arvalid_before && !arready_before && !rvalid_before) begin
      check(s_axi_arready, "ARREADY missed its first edge");
    end else begin
      check(!s_axi_arready, "ARREADY rose with read data waiting");
    end
    if (read_now) begin
      reads++;
      rresp_expected = expected_response(araddr_before);
      addresses_read += !read_seen[araddr_before];
      read_seen[araddr_before] = 1;
      check(s_axi_rvalid, "RVALID did not rise at the handshake edge");
      check(s_axi_rdata == read_expected,
            $sformatf("read of %h gave %h, expected %h", araddr_before, s_axi_rdata, read_expected));
    end else if (rvalid_before) begin
      check(s_axi_rvalid == !rready_before, "RVALID did not hold until RREADY");
      check(s_axi_rdata == read_expected, "RDATA changed while RVALID was high");
    end else begin
      check(!s_axi_rvalid, "RVALID without a read");
    end

    // response bits change only at a handshake edge of their channel
    check(s_axi_bresp === bresp_expected,
          $sformatf("BRESP %b, expected %b", s_axi_bresp, bresp_expected));
    check(s_axi_rresp === rresp_expected,
          $sformatf("RRESP %b, expected %b", s_axi_rresp, rresp_expected));
  endtask

  // configuration outputs follow the registers
  task automatic check_outputs();
    if (s_axi_aresetn !== 1'b0) begin
      check({cfg_ring_outer, cfg_ring_inner} == shadow[2], "RING output differs");
      check({cfg_scale_outer, cfg_scale_inner} == shadow[3][15:0], "SCALE output differs");
      check({cfg_weight2, cfg_weight1, cfg_weight0} == shadow[4][23:0], "WEIGHT output differs");
      check(cfg_format == shadow[1][0], "FORMAT output differs");
    end
  endtask

  // master, changing inputs only at the falling edge
  logic [7:0] addresses [12] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14,
                                 8'h18, 8'h1C, 8'h20, 8'h24, 8'h05, 8'hFC};

  task automatic drive_master(input int n);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit before_reset;
    aw_done = awready_before & awvalid_before;
    w_done  = wready_before & wvalid_before;
    ar_done = arready_before & arvalid_before;

    // Only unmapped addresses shortly before each reset, so that both
    // response bits are SLVERR when it comes.
    before_reset = n % 9000 >= 8960;

    // hold each valid until its handshake
    if (!s_axi_awvalid || aw_done) begin
      s_axi_awvalid = ($urandom_range(2) == 0);
      s_axi_awaddr  = ($urandom_range(3) == 0) ? 8'($urandom) : addresses[$urandom_range(11)];
      if (before_reset)
        s_axi_awaddr = addresses[9 + $urandom_range(2)];
    end
    if (!s_axi_wvalid || w_done) begin
      s_axi_wvalid = ($urandom_range(2) == 0);
      s_axi_wdata  = $urandom;
      s_axi_wstrb  = 4'($urandom);
      if ($urandom_range(3) == 0) begin
        s_axi_wdata[0] = 1'b1;
        s_axi_wstrb[0] = 1'b1;
      end
    end
    if (!s_axi_arvalid || ar_done) begin
      s_axi_arvalid = ($urandom_range(2) == 0);
      case ($urandom_range(5))
        0, 1:    s_axi_araddr = s_axi_awaddr;
        2:       s_axi_araddr = 8'($urandom);
        default: s_axi_araddr = addresses[$urandom_range(11)];
      endcase
      if (before_reset)
        s_axi_araddr = addresses[9 + $urandom_range(2)];
    end
    s_axi_bready = ($urandom_range(2) != 0);
    s_axi_rready = ($urandom_range(2) != 0);
    slip_plus    = 16'($urandom);
    slip_minus   = 16'($urandom);
    slip_half    = 16'($urandom);

    // reset now and then, with the valids low
    s_axi_aresetn = !(n < 4 || n % 9000 < 4);
    if (!s_axi_aresetn) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
    end
  endtask

  initial begin
    errors = 0;
    writes = 0;
    reads = 0;
    clears = 0;
    read_expected = '0;
    bresp_expected = 2'b00;
    rresp_expected = 2'b00;
    addresses_written = 0;
    addresses_read = 0;
    reset_shadow();
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    slip_plus     = '0;
    slip_minus    = '0;
    slip_half     = '0;

    for (int n = 0; n < EDGES; n++) begin
      @(negedge axi_clk);
      if (n > 0) begin
        check_edge();
        check_outputs();
      end
      drive_master(n);
      #1;
      sample();
      if (aresetn_before && arready_before && arvalid_before) begin
        read_expected = expected_read(araddr_before);
      end
      if (n % 10000 == 0) begin
        $display("cpr_axi_unit_tb: edge %0d, %0d writes, %0d reads, %0d clears, %0d errors",
                 n, writes, reads, clears, errors);
      end
    end

    $display("cpr_axi_unit_tb: %0d writes, %0d reads, %0d clears, %0d errors",
             writes, reads, clears, errors);
    $display("cpr_axi_unit_tb: %0d of 256 addresses written, %0d of 256 read", addresses_written, addresses_read);
    if (errors != 0 || writes < 100 || reads < 100 || clears == 0 || addresses_written != 256 || addresses_read != 256) begin
      $fatal(1, "cpr_axi_unit_tb: FAIL");
    end
    $display("cpr_axi_unit_tb: PASS");
    $finish;
  end

endmodule
