// ============================================================================
// nfc_tb_reg_driver.sv : register port master and checks
// ============================================================================
`timescale 1ns/1ps

module nfc_tb_reg_driver
  import nfc_tb_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_core_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam real DRIVE_NS     = 1.0;
  localparam int  ACK_CYCLES   = 5000;
  localparam int  LOCAL_CYCLES = 1;    // register block values: ack in the second cycle of the access
  localparam int  CORE_CYCLES  = 32;   // core values, a settings copy ahead included

  bit locked        = 0;
  bit last_ack      = 0;
  bit drop_in_reset = 0;    // master gives up an access that meets a register reset
  int counter_value [2*NUM_DIES] = '{default: 0};

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 8'h00;
    reg_wdata = 32'h0;
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================
  always @(negedge clk_reg) begin
    if (checks_on) begin
      if (reg_ack && !reg_req) fail("reg_ack with no request");
      if (reg_ack && last_ack) fail("reg_ack held for two cycles");
      if (reg_ack && !reg_open) fail("reg_ack while the register block is in reset");
    end
    last_ack = reg_ack;
  end

  function automatic bit core_value(int address);
    return address == REG_STATUS_BYTE || address == REG_SLOT_RELEASE || address == REG_SLOT_HELD || address >= REG_DIE_COUNT_A;
  endfunction

  function automatic bit local_value(int address);
    return address <= REG_STATUS_SELECT;
  endfunction

  // ==========================================================================
  // One access, with req already raised: wait for the acknowledge
  // ==========================================================================
  task automatic await_ack(input bit write, input int address, output int value);
    int cycles;
    bit quiet;
    value  = 0;
    cycles = 0;
    quiet  = 1;
    forever begin
      @(negedge clk_reg);
      if (!reg_open || !rst_core_n) quiet = 0;
      if (drop_in_reset && !reg_open) break;
      if (reg_ack) begin
        value = reg_rdata;
        break;
      end
      cycles++;
      if (cycles == ACK_CYCLES) begin
        fail($sformatf("no reg_ack for the %s of %02h", write ? "write" : "read", address));
        break;
      end
    end
    if (checks_on && quiet && local_value(address) && cycles != LOCAL_CYCLES)
      fail($sformatf("reg_ack for %02h after %0d cycles, expected %0d", address, cycles, LOCAL_CYCLES));
    if (checks_on && quiet && core_value(address) && cycles > CORE_CYCLES)
      fail($sformatf("reg_ack for core value %02h after %0d cycles, limit %0d", address, cycles, CORE_CYCLES));
  endtask

  task automatic present(input bit write, input int address, input int data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address[7:0];
    reg_wdata = write ? data : random32();
  endtask

  task automatic finish();
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 8'(random32());
    reg_wdata = random32();
    locked    = 0;
  endtask

  // ==========================================================================
  // Accesses
  // ==========================================================================
  task automatic access(input bit write, input int address, input int data, output int value);
    while (locked) @(posedge clk_reg);
    locked = 1;
    @(posedge clk_reg);
    #(DRIVE_NS);
    present(write, address, data);
    await_ack(write, address, value);
    @(posedge clk_reg);
    #(DRIVE_NS);
    finish();
  endtask

  task automatic write(input int address, input int data);
    int ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(input int address, output int value);
    access(1'b0, address, 0, value);
  endtask

  task automatic expect_read(input int address, input int expected, input string name);
    int value;
    read(address, value);
    if (value != expected) fail($sformatf("register %s (%02h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  // Every die counter, back to back: req stays high and the next access is
  // presented right after the edge that ends each acknowledge cycle.
  task automatic read_counters();
    int value;
    int address;
    while (locked) @(posedge clk_reg);
    locked = 1;
    @(posedge clk_reg);
    #(DRIVE_NS);
    for (int i = 0; i < 2 * NUM_DIES; i++) begin
      address = (i < NUM_DIES) ? REG_DIE_COUNT_A + 4 * i : REG_DIE_COUNT_B + 4 * (i - NUM_DIES);
      present(1'b0, address, 0);
      await_ack(1'b0, address, value);
      counter_value[i] = value;
      @(posedge clk_reg);
      #(DRIVE_NS);
    end
    finish();
  endtask

endmodule
