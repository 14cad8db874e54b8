//------------------------------------------------------------------------------
// power_cycle_bench.sv
// Switched planes powered down and up under traffic
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module gate_bench;

  localparam int          PORTS        = 16;
  localparam int          PLANES       = 8;
  localparam int          LANE_BITS    = 64;
  localparam int          BEATS        = 8;
  localparam int          LEAD         = 2;
  localparam int          QUEUE_LIMIT  = 16;
  localparam int          REPORT_PCT   = 70;
  localparam real         CLK_HALF     = 0.588;
  localparam real         RING_HALF    = 5.0;
  localparam int          STATUS_READS = 64;
  localparam logic [7:0]  NODE         = 8'h10;
  localparam logic [7:0]  PLANE_ENABLE = 8'h01;
  localparam logic [7:0]  STATUS       = 8'h02;

  // A grant registered before iso_sync rose reaches the pins up to two
  // cycles after iso_req, so the check for planes 6 and 7 starts on the third.
  localparam int          ISO_SETTLE   = 3;

  //----------------------------------------------------------------------------
  // Ports
  //----------------------------------------------------------------------------

  logic                         clk        = 1'b0;
  logic                         ring_clk   = 1'b0;
  logic                         rst_n      = 1'b0;
  logic                         sw_rst_n   = 1'b0;
  logic                         ring_rst_n = 1'b0;
  logic                         iso_req    = 1'b0;
  logic [PORTS-1:0]             req_valid  = '0;
  logic [4*PORTS-1:0]           req_dest   = '0;
  wire                          req_ready;
  wire  [PORTS-1:0]             gnt_valid;
  wire  [4*PORTS-1:0]           gnt_dest;
  wire  [2:0]                   gnt_plane;
  logic [PORTS-1:0]             lane_in_valid [PLANES];
  logic [PORTS-1:0]             lane_in_par   [PLANES];
  logic [PORTS*LANE_BITS-1:0]   lane_in_data  [PLANES];
  wire  [PORTS-1:0]             lane_out_valid [PLANES];
  wire  [PORTS-1:0]             lane_out_par   [PLANES];
  wire  [PORTS*LANE_BITS-1:0]   lane_out_data  [PLANES];
  logic                         ring_in_valid = 1'b0;
  logic                         ring_in_write = 1'b0;
  logic                         ring_in_ack   = 1'b0;
  logic [15:0]                  ring_in_addr  = '0;
  logic [31:0]                  ring_in_data  = '0;
  wire                          ring_out_valid;
  wire                          ring_out_write;
  wire                          ring_out_ack;
  wire  [15:0]                  ring_out_addr;
  wire  [31:0]                  ring_out_data;
  logic [256:0]                 pt_in         = '0;
  wire  [256:0]                 pt_out;
  logic                         scan_en       = 1'b0;
  logic                         test_mode     = 1'b0;
  logic [39:0]                  scan_in       = '0;
  wire  [39:0]                  scan_out;

  xbar_core dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .sw_rst_n          (sw_rst_n),
    .iso_req           (iso_req),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .req_valid         (req_valid),
    .req_dest          (req_dest),
    .req_ready         (req_ready),
    .gnt_valid         (gnt_valid),
    .gnt_dest          (gnt_dest),
    .gnt_plane         (gnt_plane),
    .lane_in_valid_p0  (lane_in_valid[0]),
    .lane_in_par_p0    (lane_in_par[0]),
    .lane_in_data_p0   (lane_in_data[0]),
    .lane_out_valid_p0 (lane_out_valid[0]),
    .lane_out_par_p0   (lane_out_par[0]),
    .lane_out_data_p0  (lane_out_data[0]),
    .lane_in_valid_p1  (lane_in_valid[1]),
    .lane_in_par_p1    (lane_in_par[1]),
    .lane_in_data_p1   (lane_in_data[1]),
    .lane_out_valid_p1 (lane_out_valid[1]),
    .lane_out_par_p1   (lane_out_par[1]),
    .lane_out_data_p1  (lane_out_data[1]),
    .lane_in_valid_p2  (lane_in_valid[2]),
    .lane_in_par_p2    (lane_in_par[2]),
    .lane_in_data_p2   (lane_in_data[2]),
    .lane_out_valid_p2 (lane_out_valid[2]),
    .lane_out_par_p2   (lane_out_par[2]),
    .lane_out_data_p2  (lane_out_data[2]),
    .lane_in_valid_p3  (lane_in_valid[3]),
    .lane_in_par_p3    (lane_in_par[3]),
    .lane_in_data_p3   (lane_in_data[3]),
    .lane_out_valid_p3 (lane_out_valid[3]),
    .lane_out_par_p3   (lane_out_par[3]),
    .lane_out_data_p3  (lane_out_data[3]),
    .lane_in_valid_p4  (lane_in_valid[4]),
    .lane_in_par_p4    (lane_in_par[4]),
    .lane_in_data_p4   (lane_in_data[4]),
    .lane_out_valid_p4 (lane_out_valid[4]),
    .lane_out_par_p4   (lane_out_par[4]),
    .lane_out_data_p4  (lane_out_data[4]),
    .lane_in_valid_p5  (lane_in_valid[5]),
    .lane_in_par_p5    (lane_in_par[5]),
    .lane_in_data_p5   (lane_in_data[5]),
    .lane_out_valid_p5 (lane_out_valid[5]),
    .lane_out_par_p5   (lane_out_par[5]),
    .lane_out_data_p5  (lane_out_data[5]),
    .lane_in_valid_p6  (lane_in_valid[6]),
    .lane_in_par_p6    (lane_in_par[6]),
    .lane_in_data_p6   (lane_in_data[6]),
    .lane_out_valid_p6 (lane_out_valid[6]),
    .lane_out_par_p6   (lane_out_par[6]),
    .lane_out_data_p6  (lane_out_data[6]),
    .lane_in_valid_p7  (lane_in_valid[7]),
    .lane_in_par_p7    (lane_in_par[7]),
    .lane_in_data_p7   (lane_in_data[7]),
    .lane_out_valid_p7 (lane_out_valid[7]),
    .lane_out_par_p7   (lane_out_par[7]),
    .lane_out_data_p7  (lane_out_data[7]),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_ack       (ring_in_ack),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_ack      (ring_out_ack),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .pt_in             (pt_in),
    .pt_out            (pt_out),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Forces of the switched tiles and the always-on flops, written per netlist
  gate_power_cells cells ();

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  //----------------------------------------------------------------------------
  // Run state
  //----------------------------------------------------------------------------

  string       scenario;
  int          warm_cycles       = 600;
  int          off_cycles        = 400;
  int          on_cycles         = 600;
  bit          traffic           = 1'b0;
  bit          checking_outputs  = 1'b0;
  bit          checking_flops    = 1'b0;
  bit          blocked           = 1'b0;
  bit          rail_off          = 1'b0;
  bit          powered_up        = 1'b0;
  int          errors            = 0;
  int          cycle             = 0;
  int          last_grant  [PLANES];
  int          outstanding [PORTS][PORTS];
  int          beat_wait   [PLANES][PORTS];
  int          beats_left  [PLANES][PORTS];
  int          grants      [PLANES];
  int          grants_off  [PLANES];
  int          grants_up   [PLANES];
  int          grants_back [PLANES];
  int          loads_back  [PLANES];
  int          unknown_outputs   = 0;
  int          unknown_flops     = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [PORTS*LANE_BITS-1:0] random_lanes();
    for (int bit_index = 0; bit_index < PORTS * LANE_BITS; bit_index += 32)
      random_lanes[bit_index +: 32] = $urandom;
  endfunction

  //----------------------------------------------------------------------------
  // Link layers
  //----------------------------------------------------------------------------

  // Beats go out LEAD cycles after the grant, on the plane of the grant
  function automatic void drive_lanes();
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [PORTS*LANE_BITS-1:0] data;
      data = random_lanes();
      lane_in_data[plane] = data;
      for (int port = 0; port < PORTS; port++) begin
        logic [LANE_BITS-1:0] beat;
        beat = data[port*LANE_BITS +: LANE_BITS];
        if (beat_wait[plane][port] > 0)
          beat_wait[plane][port]--;
        lane_in_valid[plane][port] = beat_wait[plane][port] == 0 && beats_left[plane][port] > 0;
        lane_in_par[plane][port]   = ^beat ^ ($urandom_range(99) == 0);
        if (lane_in_valid[plane][port])
          beats_left[plane][port]--;
      end
    end
  endfunction

  function automatic void take_grants();
    int plane;
    int dest;
    if (!$isunknown(gnt_valid) && gnt_valid == '0)
      return;
    plane = gnt_plane;
    for (int port = 0; port < PORTS; port++) begin
      if (gnt_valid[port] !== 1'b1)
        continue;
      dest = gnt_dest[4*port +: 4];
      if (outstanding[port][dest] > 0)
        outstanding[port][dest]--;
      beat_wait[plane][port]  = LEAD;
      beats_left[plane][port] = BEATS;
      grants[plane]++;
      last_grant[plane] = cycle;
      if (rail_off)
        grants_off[plane]++;
      if (blocked && plane >= 6)
        fail($sformatf("grant to plane %0d for port %0d while it is isolated", plane, port));
    end
  endfunction

  function automatic void report_cells();
    for (int port = 0; port < PORTS; port++) begin
      int dest;
      dest = $urandom_range(PORTS - 1);
      req_valid[port]        = traffic && req_ready === 1'b1 && $urandom_range(99) < REPORT_PCT
                               && outstanding[port][dest] < QUEUE_LIMIT;
      req_dest[4*port +: 4]  = dest;
      if (req_valid[port])
        outstanding[port][dest]++;
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    drive_lanes();
    take_grants();
    report_cells();
    for (int bit_index = 0; bit_index < 257; bit_index += 32)
      pt_in[bit_index +: 32] = $urandom;
  end

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------

  function automatic string unknown_outputs_list();
    string names = "";
    if ($isunknown(req_ready))      names = {names, " req_ready"};
    if ($isunknown(gnt_valid))      names = {names, " gnt_valid"};
    if ($isunknown(gnt_dest))       names = {names, " gnt_dest"};
    if ($isunknown(gnt_plane))      names = {names, " gnt_plane"};
    if ($isunknown({ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data}))
      names = {names, " ring_out"};
    if ($isunknown(pt_out))         names = {names, " pt_out"};
    if ($isunknown(scan_out))       names = {names, " scan_out"};
    for (int plane = 0; plane < PLANES; plane++) begin
      if ($isunknown(lane_out_valid[plane])) names = {names, $sformatf(" lane_out_valid_p%0d", plane)};
      if ($isunknown(lane_out_par[plane]))   names = {names, $sformatf(" lane_out_par_p%0d", plane)};
      if ($isunknown(lane_out_data[plane]))  names = {names, $sformatf(" lane_out_data_p%0d", plane)};
    end
    return names;
  endfunction

  always @(negedge clk) begin
    if (checking_outputs) begin
      string names;
      names = unknown_outputs_list();
      if (names != "") begin
        unknown_outputs++;
        fail($sformatf("unknown block outputs:%s", names));
      end
    end
    if (checking_flops && $isunknown(cells.aon_state)) begin
      int shown = 0;
      unknown_flops++;
      for (int index = 0; index < cells.AON_FLOPS && unknown_flops <= 3 && shown < 20; index++)
        if ($isunknown(cells.aon_state[index])) begin
          $display("UNKNOWN FLOP %0d at %0.3f ns", index, $realtime);
          shown++;
        end
      fail("an always-on flop is unknown");
    end
    for (int plane = 6; plane < PLANES; plane++) begin
      logic load;
      load = cells.switched_load[plane - 6];
      if (blocked && load !== 1'b0)
        fail($sformatf("rv_load to plane %0d is %b while it is isolated", plane, load));
      if (powered_up && load === 1'b1)
        loads_back[plane]++;
    end
  end

  //----------------------------------------------------------------------------
  // Ring master
  //----------------------------------------------------------------------------

  task automatic ring_access(input bit write, input logic [7:0] register, input logic [31:0] data,
                             output bit acked, output logic [31:0] read_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack   = 1'b0;
    ring_in_addr  = {NODE, register};
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
    acked     = ring_out_valid === 1'b1 && ring_out_ack === 1'b1 && ring_out_addr === {NODE, register};
    read_data = ring_out_data;
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] data);
    bit          acked;
    logic [31:0] read_data;
    ring_access(1'b1, register, data, acked, read_data);
    if (!acked)
      fail($sformatf("ring write of %h to register %h not acknowledged", data, register));
  endtask

  task automatic wait_drained();
    bit          acked;
    logic [31:0] status;
    for (int read = 0; read < STATUS_READS; read++) begin
      ring_access(1'b0, STATUS, '0, acked, status);
      if (acked && status[31] === 1'b0 && status[7:6] === 2'b00 && status[8] === 1'b1) begin
        $display("planes 6 and 7 drained after %0d STATUS reads, STATUS %h", read + 1, status);
        return;
      end
    end
    fail("STATUS never showed planes 6 and 7 disabled and drained");
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  task automatic reset_at_minimum();
    fork
      begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        fork
          repeat (48) @(posedge clk);
          repeat (4) @(posedge ring_clk);
        join
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (64) @(posedge clk);
        @(negedge clk);
        sw_rst_n = 1'b1;
      end
    join
  endtask

  task automatic power_down();
    if (scenario == "ordered") begin
      ring_write(PLANE_ENABLE, 32'h3F);
      wait_drained();
      @(negedge clk);
      blocked = 1'b1;
      iso_req = 1'b1;
      $display("iso_req raised at %0.3f ns", $realtime);
      repeat (16) @(negedge clk);
    end
    else begin
      @(negedge clk);
      if (cycle - last_grant[6] > BEATS || cycle - last_grant[7] > BEATS)
        fail("planes 6 and 7 carry no cell when iso_req rises");
      iso_req = 1'b1;
      $display("iso_req raised at %0.3f ns with planes 6 and 7 enabled", $realtime);
      repeat (ISO_SETTLE) @(negedge clk);
      blocked = 1'b1;
      repeat (16 - ISO_SETTLE) @(negedge clk);
    end
    sw_rst_n = 1'b0;
    repeat (32) @(negedge clk);
    rail_off = 1'b1;
    cells.power_off();
    $display("VDD_SW off at %0.3f ns", $realtime);
  endtask

  task automatic power_up();
    int known;
    known = cells.known_off_flops();
    if (known != 0)
      fail($sformatf("%0d of %0d flops of the switched tiles are known before power-up", known,
                     cells.OFF_FLOPS));
    cells.power_on();
    rail_off = 1'b0;
    $display("VDD_SW on at %0.3f ns, all %0d flops of the switched tiles unknown", $realtime,
             cells.OFF_FLOPS - known);
    repeat (8) @(negedge clk);
    sw_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (scenario == "ordered") begin
      iso_req = 1'b0;
      blocked = 1'b0;
      ring_write(PLANE_ENABLE, 32'hFF);
    end
    else begin
      blocked = 1'b0;
      iso_req = 1'b0;
    end
    $display("iso_req released at %0.3f ns", $realtime);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "ordered";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("warm_cycles=%d", warm_cycles));
    void'($value$plusargs("off_cycles=%d", off_cycles));
    void'($value$plusargs("on_cycles=%d", on_cycles));
    void'($urandom(seed));
    if (scenario != "ordered" && scenario != "early")
      $fatal(1, "unknown scenario %s", scenario);
    $display("scenario %s, seed %0d, %0d always-on flops watched", scenario, seed, cells.AON_FLOPS);

    for (int plane = 0; plane < PLANES; plane++) begin
      lane_in_valid[plane] = '0;
      lane_in_par[plane]   = '0;
      lane_in_data[plane]  = '0;
    end

    reset_at_minimum();
    repeat (16) @(negedge clk);
    if (req_ready !== 1'b1)
      fail("req_ready is not high after reset");
    checking_outputs = 1'b1;
    traffic = 1'b1;
    repeat (warm_cycles) @(negedge clk);
    checking_flops = 1'b1;

    power_down();
    repeat (off_cycles) @(negedge clk);
    power_up();
    powered_up = 1'b1;
    grants_up = grants;
    repeat (on_cycles) @(negedge clk);
    for (int plane = 0; plane < PLANES; plane++)
      grants_back[plane] = grants[plane] - grants_up[plane];

    $display("plane    grants  while off  after power-up");
    for (int plane = 0; plane < PLANES; plane++)
      $display("%5d  %8d  %9d  %14d", plane, grants[plane], grants_off[plane], grants_back[plane]);
    $display("rv_load to planes 6 and 7 after power-up: %0d and %0d", loads_back[6], loads_back[7]);
    for (int plane = 0; plane < 6; plane++)
      if (grants_off[plane] == 0)
        fail($sformatf("no grant to plane %0d while planes 6 and 7 were off", plane));
    for (int plane = 6; plane < PLANES; plane++)
      if (grants_back[plane] == 0 || loads_back[plane] == 0)
        fail($sformatf("plane %0d took no traffic after power-up", plane));

    if (errors == 0)
      $display("GATE PASS scenario %s: no unknown output or always-on flop, no grant to an isolated plane",
               scenario);
    else
      $error("GATE FAIL scenario %s: %0d errors, %0d cycles with unknown outputs, %0d with unknown flops",
             scenario, errors, unknown_outputs, unknown_flops);
    $finish;
  end

  initial begin
    #(100000);
    $error("GATE FAIL time-out");
    $finish;
  end

endmodule
