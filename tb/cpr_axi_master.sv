// Louvar-CPR AXI4-Lite master
module cpr_axi_master #(
  parameter int OPERATIONS = 1024
) (
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int NONE = -1;

  // operations, in the order posted
  int          count = 0;
  bit          is_write [OPERATIONS];
  logic [7:0]  address [OPERATIONS];
  logic [31:0] data [OPERATIONS];
  logic [3:0]  strobe [OPERATIONS];
  logic [1:0]  answer [OPERATIONS];
  int          raise_edge [OPERATIONS];
  int          expected_edge [OPERATIONS];
  string       label [OPERATIONS];
  int          raised_at [OPERATIONS];
  int          handshake_at [OPERATIONS];
  int          response_at [OPERATIONS];
  int          responses [OPERATIONS];
  bit          aborted [OPERATIONS];
  logic [31:0] read_data [OPERATIONS];

  // channel queues and their active operation
  int write_queue [$];
  int read_queue [$];
  int write_active = NONE;
  int read_active = NONE;
  int write_waiting [$];
  int read_waiting [$];

  // Offer the next request while a response still waits, to test that the
  // slave holds it back.
  bit overlap = 0;
  bit resets_expected = 0;

  // what happened at the last axi_clk edge, for the bench's register model
  bit write_now = 0;
  int write_now_operation = NONE;
  bit read_now = 0;
  int read_now_operation = NONE;

  // outputs for the cycle after the current edge
  logic        next_awvalid = 0;
  logic [7:0]  next_awaddr = 0;
  logic        next_wvalid = 0;
  logic [31:0] next_wdata = 0;
  logic [3:0]  next_wstrb = 0;
  logic        next_arvalid = 0;
  logic [7:0]  next_araddr = 0;
  logic        next_bready = 1;
  logic        next_rready = 1;

  // response stalls and hold checks
  int          bready_stall = 0;
  int          rready_stall = 0;
  bit          response_waiting = 0;
  bit          data_waiting = 0;
  logic [31:0] data_held = 0;

  // BRESP and RRESP the slave must show in this cycle, known from its first reset edge
  bit          levels_known = 0;
  logic [1:0]  bresp_level = 2'b00;
  logic [1:0]  rresp_level = 2'b00;
  int          level_checks = 0;
  int          error_responses = 0;

  int errors = 0;
  int messages = 0;
  bit monitoring = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 1;
    arvalid = 0;
    araddr = 0;
    rready = 1;
  end

  function automatic void complain(int edge_number, string text);
    errors++;
    messages++;
    if (messages <= 40)
      $display("AXI edge %0d: %s", edge_number, text);
  endfunction

  // Post an operation with the response it must get. A raise edge of NONE
  // raises it as soon as its channel is free.
  function automatic int post(bit write, logic [7:0] where, logic [31:0] value, logic [3:0] bytes,
                              logic [1:0] response, int raise, int handshake, string name);
    int index;
    index = count;
    if (index >= OPERATIONS) begin
      complain(0, "too many operations");
      return NONE;
    end
    count++;
    is_write[index] = write;
    address[index] = where;
    data[index] = value;
    strobe[index] = bytes;
    answer[index] = response;
    raise_edge[index] = raise;
    expected_edge[index] = handshake;
    label[index] = name;
    raised_at[index] = NONE;
    handshake_at[index] = NONE;
    response_at[index] = NONE;
    responses[index] = 0;
    aborted[index] = 0;
    read_data[index] = 0;
    if (write)
      write_queue.push_back(index);
    else
      read_queue.push_back(index);
    return index;
  endfunction

  function automatic bit done(int index);
    return index != NONE && (responses[index] > 0 || aborted[index]);
  endfunction

  function automatic int outstanding();
    return write_queue.size() + read_queue.size() + write_waiting.size() + read_waiting.size()
           + (write_active != NONE) + (read_active != NONE);
  endfunction

  function automatic bit idle();
    return outstanding() == 0;
  endfunction

  // A transfer cut by an AXI reset is lost, which only the bench's own reset tests expect.
  function automatic void cut(int edge_number, int index);
    aborted[index] = 1;
    if (!resets_expected)
      complain(edge_number, $sformatf("%s '%s' cut by the AXI reset", is_write[index] ? "write" : "read", label[index]));
  endfunction

  // Hold BREADY or RREADY low for the next few axi_clk edges.
  function automatic void stall(int write_edges, int read_edges);
    bready_stall = write_edges;
    rready_stall = read_edges;
  endfunction

  // handshakes and responses at an axi_clk edge
  function automatic void handshakes(int edge_number);
    int index;

    // write address and data
    if (write_active != NONE) begin
      if (awready !== wready)
        complain(edge_number, $sformatf("AWREADY %b and WREADY %b differ", awready, wready));
      if (awready === 1'b1 && wready === 1'b1) begin
        index = write_active;
        handshake_at[index] = edge_number;
        write_waiting.push_back(index);
        write_active = NONE;
        write_now = 1;
        write_now_operation = index;
        bresp_level = answer[index];
        next_awvalid = 0;
        next_wvalid = 0;
        if (expected_edge[index] != NONE && expected_edge[index] != edge_number)
          complain(edge_number, $sformatf("write '%s' handshake at edge %0d, expected at edge %0d",
                                          label[index], edge_number, expected_edge[index]));
      end
    end else if (monitoring && (awready === 1'b1 || wready === 1'b1)) begin
      complain(edge_number, "AWREADY or WREADY high with no write offered");
    end

    // write response
    if (response_waiting && bvalid !== 1'b1)
      complain(edge_number, "BVALID dropped before BREADY");
    response_waiting = 0;
    if (bvalid === 1'b1 && bready) begin
      if (write_waiting.size() > 0 && handshake_at[write_waiting[0]] < edge_number) begin
        index = write_waiting.pop_front();
        response_at[index] = edge_number;
        responses[index]++;
        if (bresp !== answer[index])
          complain(edge_number, $sformatf("write '%s' of 0x%02h BRESP %b, expected %b",
                                          label[index], address[index], bresp, answer[index]));
        error_responses += answer[index] == 2'b10;
      end else begin
        complain(edge_number, "write response with no write waiting for it");
      end
    end else if (bvalid === 1'b1) begin
      response_waiting = 1;
    end

    // read address
    if (read_active != NONE) begin
      if (arready === 1'b1) begin
        index = read_active;
        handshake_at[index] = edge_number;
        read_waiting.push_back(index);
        read_active = NONE;
        read_now = 1;
        read_now_operation = index;
        rresp_level = answer[index];
        next_arvalid = 0;
        if (expected_edge[index] != NONE && expected_edge[index] != edge_number)
          complain(edge_number, $sformatf("read '%s' handshake at edge %0d, expected at edge %0d",
                                          label[index], edge_number, expected_edge[index]));
      end
    end else if (monitoring && arready === 1'b1) begin
      complain(edge_number, "ARREADY high with no read offered");
    end

    // read data
    if (data_waiting && (rvalid !== 1'b1 || rdata !== data_held))
      complain(edge_number, "RVALID or RDATA changed before RREADY");
    data_waiting = 0;
    if (rvalid === 1'b1 && rready) begin
      if (read_waiting.size() > 0 && handshake_at[read_waiting[0]] < edge_number) begin
        index = read_waiting.pop_front();
        response_at[index] = edge_number;
        responses[index]++;
        read_data[index] = rdata;
        if (rresp !== answer[index])
          complain(edge_number, $sformatf("read '%s' of 0x%02h RRESP %b, expected %b",
                                          label[index], address[index], rresp, answer[index]));
        error_responses += answer[index] == 2'b10;
      end else begin
        complain(edge_number, "read data with no read waiting for it");
      end
    end else if (rvalid === 1'b1) begin
      data_waiting = 1;
      data_held = rdata;
    end
  endfunction

  // Called once a cycle, after the falling edge, with the axi_phase seen in
  // this cycle: when it is high, the edge that ends the cycle is an axi_clk edge.
  function automatic void step(int edge_number, logic phase, logic aresetn_now, logic aresetn_next);
    int index;

    // Check the response bits in every cycle, valid or not. They change only
    // at a handshake edge of their channel and at an AXI reset edge.
    if (levels_known) begin
      level_checks++;
      if (bresp !== bresp_level || rresp !== rresp_level)
        complain(edge_number, $sformatf("BRESP %b and RRESP %b before this edge, expected %b and %b",
                                        bresp, rresp, bresp_level, rresp_level));
    end

    // apply what the last axi_clk edge decided
    awvalid = next_awvalid;
    awaddr = next_awaddr;
    wvalid = next_wvalid;
    wdata = next_wdata;
    wstrb = next_wstrb;
    arvalid = next_arvalid;
    araddr = next_araddr;
    bready = next_bready;
    rready = next_rready;
    write_now = 0;
    read_now = 0;

    // drop every request as soon as the AXI reset starts
    if (aresetn_now !== 1'b1) begin
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      next_awvalid = 0;
      next_wvalid = 0;
      next_arvalid = 0;
      if (write_active != NONE)
        cut(edge_number, write_active);
      if (read_active != NONE)
        cut(edge_number, read_active);
      foreach (write_waiting[i])
        cut(edge_number, write_waiting[i]);
      foreach (read_waiting[i])
        cut(edge_number, read_waiting[i]);
      write_active = NONE;
      read_active = NONE;
      write_waiting.delete();
      read_waiting.delete();
      response_waiting = 0;
      data_waiting = 0;
    end
    if (phase !== 1'b1)
      return;
    if (aresetn_now === 1'b1) begin
      handshakes(edge_number);
    end else begin
      bresp_level = 2'b00;
      rresp_level = 2'b00;
      levels_known = 1;
    end

    // ready levels for the next cycle
    next_bready = bready_stall == 0;
    next_rready = rready_stall == 0;
    if (bready_stall > 0)
      bready_stall--;
    if (rready_stall > 0)
      rready_stall--;

    // offer the next write
    if (write_active == NONE && (write_waiting.size() == 0 || overlap) && write_queue.size() > 0) begin
      index = write_queue[0];
      if (raise_edge[index] != NONE && raise_edge[index] < edge_number) begin
        complain(edge_number, $sformatf("write '%s' missed its edge %0d", label[index], raise_edge[index]));
        void'(write_queue.pop_front());
      end else if ((raise_edge[index] == NONE || raise_edge[index] == edge_number) && aresetn_next === 1'b1) begin
        void'(write_queue.pop_front());
        write_active = index;
        raised_at[index] = edge_number;
        next_awvalid = 1;
        next_awaddr = address[index];
        next_wvalid = 1;
        next_wdata = data[index];
        next_wstrb = strobe[index];
      end
    end

    // offer the next read
    if (read_active == NONE && (read_waiting.size() == 0 || overlap) && read_queue.size() > 0) begin
      index = read_queue[0];
      if (raise_edge[index] != NONE && raise_edge[index] < edge_number) begin
        complain(edge_number, $sformatf("read '%s' missed its edge %0d", label[index], raise_edge[index]));
        void'(read_queue.pop_front());
      end else if ((raise_edge[index] == NONE || raise_edge[index] == edge_number) && aresetn_next === 1'b1) begin
        void'(read_queue.pop_front());
        read_active = index;
        raised_at[index] = edge_number;
        next_arvalid = 1;
        next_araddr = address[index];
      end
    end
  endfunction

endmodule
