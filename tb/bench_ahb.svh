// AHB-Lite master, register helpers and bus checks

localparam logic [11:0] REG_ID              = 12'h000;
localparam logic [11:0] REG_CONFIG          = 12'h004;
localparam logic [11:0] REG_IRQ_STATUS      = 12'h008;
localparam logic [11:0] REG_IRQ_ENABLE      = 12'h00C;
localparam logic [11:0] REG_STATUS          = 12'h010;
localparam logic [11:0] REG_REPORT_COUNT    = 12'h014;
localparam logic [11:0] REG_SUBBAND_CYCLES  = 12'h018;
localparam logic [11:0] REG_REPORT_CYCLES   = 12'h01C;
localparam logic [11:0] REG_CROSSING_COUNT  = 12'h020;
localparam logic [11:0] REG_MALFORMED_COUNT = 12'h024;
localparam logic [11:0] REG_WEAK_REF_COUNT  = 12'h028;
localparam logic [11:0] REG_COLD_SEED_COUNT = 12'h02C;

localparam logic [31:0] ID_VALUE = 32'h5654_0100;
localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_0137;
localparam logic [31:0] CONFIG_MASK = 32'h0000_0137;
localparam logic [31:0] IRQ_MASK = 32'h0000_0007;

localparam int AHB_OKAY = 0;
localparam int AHB_ERROR = 1;
localparam int AHB_ABORTED = 2;
localparam int AHB_HUNG = 3;

// A transfer still waiting after this many cycles is taken as hung
localparam int AHB_WAIT_LIMIT = 200;

// Wait-state bounds: a bus register read takes one, a core register answers
// within 16 hclk cycles of its address phase, and a configuration transfer
// lands within 32
localparam int CORE_READ_WAITS = 16;
localparam int CONFIG_WRITE_WAITS = 34;

logic [31:0] config_written = CONFIG_DEFAULT;
int hreset_low_edges = 0;
int last_waits = 0;
longint last_address_edge = 0;

function automatic string reg_name(input logic [11:0] address);
  case (address)
    REG_ID:              return "ID";
    REG_CONFIG:          return "CONFIG";
    REG_IRQ_STATUS:      return "IRQ_STATUS";
    REG_IRQ_ENABLE:      return "IRQ_ENABLE";
    REG_STATUS:          return "STATUS";
    REG_REPORT_COUNT:    return "REPORT_COUNT";
    REG_SUBBAND_CYCLES:  return "SUBBAND_CYCLES";
    REG_REPORT_CYCLES:   return "REPORT_CYCLES";
    REG_CROSSING_COUNT:  return "CROSSING_COUNT";
    REG_MALFORMED_COUNT: return "MALFORMED_COUNT";
    REG_WEAK_REF_COUNT:  return "WEAK_REF_COUNT";
    REG_COLD_SEED_COUNT: return "COLD_SEED_COUNT";
    default:             return $sformatf("0x%03h", address);
  endcase
endfunction

function automatic bit core_register(input logic [11:0] address);
  return address >= REG_STATUS && address <= REG_COLD_SEED_COUNT;
endfunction

// Between transfers the bus carries IDLE or BUSY with random address and
// control, and hsel is sometimes high; neither may turn into an access
task automatic ahb_idle();
  #(DRIVE_NS);
  ahb_hsel = random_below(4) == 0;
  ahb_htrans = {1'b0, random_below(2) == 0};
  ahb_haddr = 12'(random_word());
  ahb_hwrite = random_below(2) == 0;
  ahb_hsize = 3'(random_below(8));
  ahb_hwdata = random_word();
endtask

task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size,
                           input logic [1:0] kind = 2'b10);
  #(DRIVE_NS);
  ahb_hsel = 1'b1;
  ahb_htrans = kind;
  ahb_haddr = address;
  ahb_hwrite = write;
  ahb_hsize = size;
  ahb_hwdata = random_word();
endtask

// One non-pipelined transfer. The address phase is driven at once and the
// transfer ends at the clock edge that ends the data phase.
task automatic ahb_serve(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                         input logic [2:0] size, output logic [31:0] rdata, output int status);
  int waits = 0;
  rdata = 'x;
  status = AHB_OKAY;
  ahb_address(write, address, size);

  // Address phase ends on an edge with hready high
  forever begin
    @(posedge hclk);
    if (hresetn !== 1'b1) begin
      ahb_idle();
      status = AHB_ABORTED;
      return;
    end
    if (ahb_hready === 1'b1) begin
      last_address_edge = hclk_cycle;
      break;
    end
    waits++;
    if (waits > AHB_WAIT_LIMIT) begin
      fail($sformatf("address phase of %s held for %0d cycles", reg_name(address), waits));
      ahb_idle();
      status = AHB_HUNG;
      return;
    end
  end

  // Data phase
  ahb_idle();
  ahb_hwdata = wdata;
  waits = 0;
  forever begin
    @(posedge hclk);
    if (hresetn !== 1'b1) begin
      status = AHB_ABORTED;
      return;
    end
    if (ahb_hreadyout === 1'b1)
      break;
    waits++;
    if (waits > AHB_WAIT_LIMIT) begin
      fail($sformatf("%s of %s not answered after %0d wait states", write ? "write" : "read",
                     reg_name(address), waits));
      status = AHB_HUNG;
      return;
    end
  end
  last_waits = waits;
  rdata = ahb_hrdata;
  status = ahb_hresp === 1'b1 ? AHB_ERROR : AHB_OKAY;
endtask

// Every transfer is run by one process, so that its code exists once. A
// caller may also leave a transfer running and collect it later.
bit ahb_go = 1'b0;
bit ahb_request_write;
logic [11:0] ahb_request_address;
logic [31:0] ahb_request_wdata;
logic [2:0] ahb_request_size;
logic [31:0] ahb_response_data;
int ahb_response_status;

initial begin
  forever begin
    wait (ahb_go === 1'b1);
    ahb_serve(ahb_request_write, ahb_request_address, ahb_request_wdata, ahb_request_size,
              ahb_response_data, ahb_response_status);
    ahb_go = 1'b0;
  end
end

task automatic ahb_start(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                         input logic [2:0] size);
  ahb_request_write = write;
  ahb_request_address = address;
  ahb_request_wdata = wdata;
  ahb_request_size = size;
  ahb_go = 1'b1;
endtask

task automatic ahb_finish(output logic [31:0] rdata, output int status);
  wait (ahb_go === 1'b0);
  rdata = ahb_response_data;
  status = ahb_response_status;
endtask

task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int status);
  ahb_start(write, address, wdata, size);
  ahb_finish(rdata, status);
endtask

task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
  int status;
  ahb_transfer(1'b0, address, 32'h0, 3'd2, data, status);
  if (status == AHB_ERROR)
    fail($sformatf("read of %s got ERROR", reg_name(address)));
  else if (status == AHB_OKAY && $isunknown(data))
    fail($sformatf("read of %s returned unknown bits %h", reg_name(address), data));
  if (status == AHB_OKAY && !core_register(address) && last_waits != 1)
    fail($sformatf("read of %s took %0d wait states, expected 1", reg_name(address), last_waits));
  if (status == AHB_OKAY && core_register(address) && last_waits > CORE_READ_WAITS)
    fail($sformatf("read of %s took %0d wait states", reg_name(address), last_waits));
endtask

task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] unused;
  int status;
  ahb_transfer(1'b1, address, data, 3'd2, unused, status);
  if (status == AHB_ERROR)
    fail($sformatf("write of %s got ERROR", reg_name(address)));
  if (status == AHB_OKAY && address != REG_CONFIG && last_waits != 0)
    fail($sformatf("write of %s took %0d wait states", reg_name(address), last_waits));
  if (status == AHB_OKAY && address == REG_CONFIG && (last_waits < 1 || last_waits > CONFIG_WRITE_WAITS))
    fail($sformatf("write of CONFIG took %0d wait states", last_waits));
  if (address == REG_CONFIG && status == AHB_OKAY)
    config_written = data & CONFIG_MASK;
endtask

task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "");
  logic [31:0] data;
  reg_read(address, data);
  if (data !== expected)
    fail($sformatf("%s read %h, expected %h %s", reg_name(address), data, expected, what));
endtask

task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input string what);
  logic [31:0] data;
  int status;
  ahb_transfer(write, address, random_word(), size, data, status);
  if (status != AHB_ERROR)
    fail($sformatf("%s %s size %0d (%s): expected ERROR, got %s", write ? "write" : "read", reg_name(address),
                   size, what, status == AHB_OKAY ? "OKAY" : "no answer"));
  else if (last_waits != 1 && !(core_register(address) && !write && size == 3'd2))
    fail($sformatf("ERROR for %s %s (%s) came after %0d wait states", write ? "write" : "read",
                   reg_name(address), what, last_waits - 1));
endtask

// STATUS shows CONFIG_LANDED once the core holds the last value written
task automatic wait_config_landed();
  logic [31:0] data;
  for (int tries = 0; tries < landing_polls; tries++) begin
    reg_read(REG_STATUS, data);
    if (data[1] === 1'b1)
      return;
  end
  fail($sformatf("STATUS %h: CONFIG_LANDED not set", data));
endtask

// A report takes its configuration at its subband 0 header, so the value
// must have landed before that header is offered
task automatic set_config(input logic [31:0] value);
  reg_write(REG_CONFIG, value);
  wait_config_landed();
endtask

task automatic clear_irq_status();
  reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
endtask

// Bus rules at every hclk edge
bit ahb_data_phase = 1'b0;
bit ahb_data_read = 1'b0;
bit ahb_error_first = 1'b0;

always @(posedge hclk) begin
  if (hresetn === 1'b0)
    hreset_low_edges++;
  else
    hreset_low_edges = 0;

  if (hresetn !== 1'b1) begin
    if (hreset_low_edges >= 2) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout not high while hresetn is asserted");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp not OKAY while hresetn is asserted");
      if (ahb_hrdata !== 32'h0)
        fail($sformatf("ahb_hrdata %h while hresetn is asserted", ahb_hrdata));
    end
    if (hreset_low_edges >= 3 && irq !== 1'b0)
      fail("irq not low while hresetn is asserted");
    ahb_data_phase = 1'b0;
    ahb_error_first = 1'b0;
  end else if (hclk_cycle > 4) begin
    if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
      fail($sformatf("unknown AHB response or irq: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
    if (!ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
    if (ahb_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
      fail("ERROR response not completed in its second cycle");
    if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !ahb_error_first)
      fail("ERROR response without its first cycle");
    if (!(ahb_data_phase && ahb_data_read && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) &&
        ahb_hrdata !== 32'h0)
      fail($sformatf("ahb_hrdata %h outside the last cycle of a read", ahb_hrdata));
    ahb_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    if (ahb_hreadyout === 1'b1)
      ahb_data_phase = 1'b0;
    if (ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
      ahb_data_phase = 1'b1;
      ahb_data_read = ahb_hwrite !== 1'b1;
    end
  end
end
