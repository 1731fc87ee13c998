// =============================================================================
// fdp_host_model.sv
// Host software: descriptor chains, posting and receive checks
// =============================================================================

`timescale 1ns/1ps

module fdp_host_model
  import fdp_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,

  output logic        csr_req,
  output logic        csr_we,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [15:0] TOP_ID          = 16'h0000;
  localparam logic [15:0] TOP_STATUS      = 16'h0004;
  localparam logic [15:0] TOP_TAGS_IN_USE = 16'h0008;
  localparam logic [15:0] TOP_TAGS_PEAK   = 16'h000C;

  localparam logic [15:0] CTRL            = 16'h000;
  localparam logic [15:0] STATUS          = 16'h004;
  localparam logic [15:0] NPORT_ID        = 16'h008;
  localparam logic [15:0] BB_CREDIT       = 16'h00C;
  localparam logic [15:0] RX_DESC_LO      = 16'h010;
  localparam logic [15:0] RX_DESC_HI      = 16'h014;
  localparam logic [15:0] RX_POSTED       = 16'h018;
  localparam logic [15:0] TX_DESC_LO      = 16'h020;
  localparam logic [15:0] TX_DESC_HI      = 16'h024;
  localparam logic [15:0] TX_POSTED       = 16'h028;
  localparam logic [15:0] RX_FRAMES       = 16'h040;
  localparam logic [15:0] RX_CRC_ERRORS   = 16'h044;
  localparam logic [15:0] RX_DID_MISS     = 16'h048;
  localparam logic [15:0] RX_DISCARDED    = 16'h04C;
  localparam logic [15:0] TX_FRAMES       = 16'h050;
  localparam logic [15:0] TX_ABORTED      = 16'h054;

  function automatic logic [15:0] port_reg(int port, logic [15:0] offset);
    return 16'h2000 + 16'(port * 16'h400) + offset;
  endfunction

  // ===========================================================================
  // Register access
  // ===========================================================================

  fdp_csr_master u_csr (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .core_rst_n (core_rst_n),
    .req        (csr_req),
    .we         (csr_we),
    .addr       (csr_addr),
    .wdata      (csr_wdata),
    .ack        (csr_ack),
    .rdata      (csr_rdata)
  );

  // Every access goes through one server process in arrival order. An
  // access abandoned by a register port reset is raised again after it.
  int          ticket_next   = 0;
  int          ticket_served = 0;
  bit          request_go    = 1'b0;
  bit          server_hold   = 1'b0;
  bit          request_write = 1'b0;
  bit          request_now   = 1'b0;
  logic [15:0] request_addr  = '0;
  logic [31:0] request_data  = '0;
  logic [31:0] request_result = '0;
  event        request_raised;
  event        request_finished;
  event        ticket_advanced;

  initial begin
    logic [31:0] result;
    bit          done;
    forever begin
      while (!request_go || server_hold)
        @(request_raised or posedge reg_clk);

      // A first access after a reset is raised on a register clock edge
      if (request_now)
        @(posedge reg_clk);
      for (int attempt = 0; attempt < 8; attempt++) begin
        u_csr.raise_now = request_now && attempt == 0;
        u_csr.access(request_write, request_addr, request_data, result, done);
        if (done || reg_rst_n)
          break;
        while (!reg_rst_n)
          @(posedge reg_clk);
        if (attempt == 7)
          fail($sformatf("register access to 0x%04h abandoned eight times", request_addr));
      end
      request_result = result;
      request_now    = 1'b0;
      request_go     = 1'b0;
      -> request_finished;
    end
  end

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, input bit now = 1'b0);
    int ticket;
    ticket = ticket_next++;
    while (ticket_served != ticket)
      @(ticket_advanced);
    request_write = write;
    request_addr  = address;
    request_data  = data;
    request_now   = now;
    request_go    = 1'b1;
    -> request_raised;
    while (request_go)
      @(request_finished);
    result = request_result;
    ticket_served++;
    -> ticket_advanced;
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    csr_access(1'b0, address, 32'h0, data);
  endtask

  // First access after a reset, raised at once
  task automatic csr_read_now(input logic [15:0] address, output logic [31:0] data);
    csr_access(1'b0, address, 32'h0, data, 1'b1);
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string name);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, address, value, expected, mask));
  endtask

  // Polling waits end on a core clock edge, to avoid time steps of their own
  real core_period_ns = 1.0;

  initial
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;

  task automatic core_cycles(int count);
    @(posedge core_clk);
    if (count > 1)
      #(real'(count - 1) * core_period_ns);
  endtask

  bit              service_stop   [8];
  bit              service_abort  [8];
  int              services_running = 0;

  task automatic post(int chain);
    foreach (chains.unposted[chain][i])
      granule_posted[chains.unposted[chain][i]] = 1'b1;
    chains.unposted[chain].delete();
    chains.chain_posted[chain] = chains.chain_count[chain];
    csr_write(port_reg(chain / 2, (chain % 2 == 0) ? RX_POSTED : TX_POSTED),
              32'(chains.chain_count[chain] & 16'hFFFF));
  endtask

  // Wait for a number of completions on one port, with a time limit
  task automatic rx_wait(int port, int count, real limit_ns);
    real start;
    start = $realtime;
    while (chains.rx_completed[port] < count && $realtime - start <= limit_ns)
      core_cycles(10);
    if (chains.rx_completed[port] < count)
      fail($sformatf("port %0d has %0d completions after %0.0f ns, expected %0d",
                     port, chains.rx_completed[port], limit_ns, count));
  endtask

  // One checker per port follows the completions as software would poll them
  for (genvar p = 0; p < 8; p++) begin : g_checker
    initial begin
      #1;
      forever begin
        if (chains.rx_done_ready(p))
          chains.rx_check(p);
        else
          #8;
      end
    end
  end

  // ===========================================================================
  // Port setup
  // ===========================================================================

  task automatic port_setup(int port, bit rx_enable, bit tx_enable, int credit, bit accept_any,
                            int rx_offset = 12'hF10, int tx_offset = 12'hF10);
    csr_write(port_reg(port, NPORT_ID), 32'(nport_id[port]));
    tx_credit[port] = credit;
    csr_write(port_reg(port, BB_CREDIT), 32'(credit));
    chains.chain_init(2 * port, rx_offset);
    chains.chain_init(2 * port + 1, tx_offset);
    rx_completion_next[port] = chains.rx_block_count[port];
    csr_write(port_reg(port, RX_DESC_LO), chains.chain_start[2 * port][31:0]);
    csr_write(port_reg(port, RX_DESC_HI), chains.chain_start[2 * port][63:32]);
    csr_write(port_reg(port, TX_DESC_LO), chains.chain_start[2 * port + 1][31:0]);
    csr_write(port_reg(port, TX_DESC_HI), chains.chain_start[2 * port + 1][63:32]);
    csr_write(port_reg(port, CTRL), {29'h0, accept_any, tx_enable, rx_enable});
  endtask


  // ===========================================================================
  // Traffic services
  // ===========================================================================

  // Receive: keep about 40 blocks posted ahead and check each completion
  task automatic rx_service(int port);
    services_running++;
    while (!service_abort[port] && !(service_stop[port] && rx_expect_len[port].size() == 0)) begin
      if (chains.rx_pending_key[port].size() < 24 && !service_stop[port]) begin
        for (int i = 0; i < 24; i++)
          void'(chains.rx_add_block(port, (chains.rx_buffer_bytes > 0) ? chains.rx_buffer_bytes : chains.desc_bytes));
        post(2 * port);
      end else begin
        core_cycles(16);
      end
    end
    services_running--;
  endtask

  // Transmit: keep a window of frames posted ahead of the link, twelve for
  // the workload
  int tx_window [8] = '{default: 12};

  task automatic tx_service(int port, int length_min, int length_max);
    services_running++;
    while (!service_abort[port] && !service_stop[port]) begin
      if (chains.tx_frames_posted[port] - tx_received[port] < tx_window[port]) begin
        for (int i = 0; i < 6; i++)
          void'(chains.tx_add_frame(port, length_min + int'($urandom % (length_max - length_min + 1)),
                             chains.desc_bytes, 1'b1));
        post(2 * port + 1);
      end else begin
        core_cycles(40);
      end
    end
    services_running--;
  endtask

  initial begin
    for (int p = 0; p < 8; p++) begin
      service_stop[p]  = 1'b0;
      service_abort[p] = 1'b0;
    end
  end

endmodule
