//------------------------------------------------------------------------------
// power_cycle_bench.sv
// Switched planes powered down and up under peak load
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module gate_bench;

  localparam int          PORTS        = 16;
  localparam int          PLANES       = 8;
  localparam int          SWITCHED     = 2;
  localparam int          FIRST_OFF    = PLANES - SWITCHED;
  localparam int          LANE_BITS    = 64;
  localparam int          BEATS        = 8;
  localparam int          LEAD         = 2;
  localparam int          TILE_CYCLES  = 2;
  localparam int          HISTORY      = 16;
  localparam int          QUEUE_LIMIT  = 32;
  localparam real         CLK_HALF     = 0.588;
  localparam real         RING_HALF    = 5.0;
  localparam int          STATUS_READS = 64;
  localparam int          ISO_WAIT     = 16;
  localparam int          RESET_WAIT   = 16;
  localparam int          RAIL_SETTLE  = 8;
  localparam logic [7:0]  NODE         = 8'h10;
  localparam logic [7:0]  PLANE_ENABLE = 8'h01;
  localparam logic [7:0]  STATUS       = 8'h02;

  // Phases of the run, in order
  localparam int          WARM         = 0;
  localparam int          DOWN         = 1;
  localparam int          OFF          = 2;
  localparam int          UP           = 3;
  localparam int          BACK         = 4;
  localparam int          PHASES       = 5;

  //----------------------------------------------------------------------------
  // Ports
  //----------------------------------------------------------------------------

  logic                         clk        = 1'b0;
  logic                         ring_clk   = 1'b0;
  logic                         rst_n      = 1'b0;
  logic                         sw_rst_n   = 1'b0;
  logic                         ring_rst_n = 1'b0;
  logic                         iso_req    = 1'b0;
  logic                         rail_off   = 1'b0;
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

  // Forces of the switched tiles and probes of the scheduler, written per netlist
  gate_power_cells cells ();

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  //----------------------------------------------------------------------------
  // Run state
  //----------------------------------------------------------------------------

  string       scenario;
  string       phase_name [PHASES] = '{"warm-up", "power-down", "off", "power-up", "back on"};
  int          warm_cycles        = 600;
  int          off_cycles         = 400;
  int          on_cycles          = 600;
  int          phase              = WARM;
  bit          traffic            = 1'b0;
  bit          closing            = 1'b0;
  bit          checking           = 1'b0;
  bit          checking_flops     = 1'b0;
  int          errors             = 0;
  int          cycle              = 0;
  int          flops_known_cycle  = -1;
  int          unknown_outputs    = 0;
  int          unknown_flops      = 0;
  int          permutation [PORTS];
  int          outstanding [PORTS][PORTS];

  // Beats to drive and to expect, by cycle modulo HISTORY
  bit                   drive_valid [HISTORY][PLANES][PORTS];
  logic [LANE_BITS-1:0] drive_data  [HISTORY][PLANES][PORTS];
  int                   expect_cell [HISTORY][PLANES][PORTS];
  logic [LANE_BITS-1:0] expect_data [HISTORY][PLANES][PORTS];
  logic [256:0]         pt_history  [HISTORY];
  int                   pt_checked        = 0;

  // Cells in flight, by serial number
  int          next_cell          = 0;
  int          cell_beats [int];
  bit          cell_lost  [int];
  int          granted    [PHASES][PLANES];
  int          delivered  [PHASES][PLANES];
  int          lost       [PLANES];

  // Planes 6 and 7 while the design holds them disabled
  bit          disabled_before [SWITCHED];
  bit          shadow_loaded   [SWITCHED];
  int          disabled_cycles [SWITCHED];
  int          empty_swaps     [SWITCHED];
  int          isolated_swaps  [SWITCHED];
  int          loads_back      [SWITCHED];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic logic [LANE_BITS-1:0] random_beat();
    return {$urandom, $urandom};
  endfunction

  function automatic void shuffle();
    for (int port = 0; port < PORTS; port++)
      permutation[port] = port;
    for (int port = PORTS - 1; port > 0; port--) begin
      int other = $urandom_range(port);
      int value = permutation[port];
      permutation[port]  = permutation[other];
      permutation[other] = value;
    end
  endfunction

  //----------------------------------------------------------------------------
  // Link layers
  //----------------------------------------------------------------------------

  // Every port reports one cell a cycle, to a new permutation of the outputs
  // in every slot, until its VOQ holds QUEUE_LIMIT cells without a grant
  function automatic void report_cells();
    if (cycle % BEATS == 0)
      shuffle();
    for (int port = 0; port < PORTS; port++) begin
      int dest = permutation[port];
      req_valid[port]       = traffic && req_ready === 1'b1 && outstanding[port][dest] < QUEUE_LIMIT;
      req_dest[4*port +: 4] = dest;
      if (req_valid[port])
        outstanding[port][dest]++;
    end
  endfunction

  // A granted cell is driven on its plane from LEAD cycles after the grant and
  // is expected at its output TILE_CYCLES later, beat by beat
  function automatic void take_grants();
    int   plane;
    bit   taken [PORTS];
    if ($isunknown(gnt_valid) || gnt_valid == '0 || $isunknown(gnt_plane))
      return;
    plane = gnt_plane;
    for (int port = 0; port < PORTS; port++) begin
      int dest;
      int serial;
      if (gnt_valid[port] !== 1'b1)
        continue;
      dest = gnt_dest[4*port +: 4];
      if (taken[dest])
        fail($sformatf("two grants to output %0d on plane %0d", dest, plane));
      taken[dest] = 1'b1;
      if (outstanding[port][dest] == 0)
        fail($sformatf("grant to port %0d for output %0d, which has no cell reported", port, dest));
      else
        outstanding[port][dest]--;
      if (closing)
        continue;
      serial = next_cell++;
      cell_beats[serial] = 0;
      granted[phase][plane]++;
      for (int beat = 0; beat < BEATS; beat++) begin
        int in_slot  = (cycle + LEAD + beat) % HISTORY;
        int out_slot = (cycle + LEAD + TILE_CYCLES + beat) % HISTORY;
        logic [LANE_BITS-1:0] data = random_beat();
        if (drive_valid[in_slot][plane][port])
          fail($sformatf("two cells at once on input %0d of plane %0d", port, plane));
        if (expect_cell[out_slot][plane][dest] >= 0)
          fail($sformatf("two cells at once on output %0d of plane %0d", dest, plane));
        drive_valid[in_slot][plane][port]  = 1'b1;
        drive_data[in_slot][plane][port]   = data;
        expect_cell[out_slot][plane][dest] = serial;
        expect_data[out_slot][plane][dest] = data;
      end
    end
  endfunction

  // Idle lanes carry random data with good parity and valid low
  function automatic void drive_lanes();
    int slot = cycle % HISTORY;
    for (int plane = 0; plane < PLANES; plane++)
      for (int port = 0; port < PORTS; port++) begin
        logic [LANE_BITS-1:0] data;
        data = drive_valid[slot][plane][port] ? drive_data[slot][plane][port] : random_beat();
        lane_in_valid[plane][port]                     = drive_valid[slot][plane][port];
        lane_in_data[plane][port*LANE_BITS +: LANE_BITS] = data;
        lane_in_par[plane][port]                       = ^data;
        drive_valid[slot][plane][port]                 = 1'b0;
      end
  endfunction

  function automatic void drive_passthrough();
    for (int bit_index = 0; bit_index < 257; bit_index += 32)
      pt_in[bit_index +: 32] = $urandom;
    pt_history[cycle % HISTORY] = pt_in;
  endfunction

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------

  localparam int OUTPUT_BITS = $bits(req_ready) + $bits(gnt_valid) + $bits(gnt_dest) + $bits(gnt_plane)
                             + PLANES * PORTS * (2 + LANE_BITS) + $bits(ring_out_valid) + $bits(ring_out_write)
                             + $bits(ring_out_ack) + $bits(ring_out_addr) + $bits(ring_out_data)
                             + $bits(pt_out) + $bits(scan_out);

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

  function automatic void check_unknowns();
    string names = unknown_outputs_list();
    if (names != "") begin
      unknown_outputs++;
      fail($sformatf("unknown block outputs:%s", names));
    end
    if (!$isunknown(cells.aon_state)) begin
      if (!checking_flops) begin
        checking_flops    = 1'b1;
        flops_known_cycle = cycle;
        $display("all %0d always-on flops known from cycle %0d on", cells.AON_FLOPS, cycle);
      end
    end
    else if (checking_flops) begin
      int shown = 0;
      unknown_flops++;
      for (int index = 0; index < cells.AON_FLOPS && unknown_flops <= 3 && shown < 20; index++)
        if ($isunknown(cells.aon_state[index])) begin
          $display("UNKNOWN FLOP %0d at %0.3f ns", index, $realtime);
          shown++;
        end
      fail("an always-on flop is unknown");
    end
  endfunction

  // Every beat due in this cycle must leave whole on its output, and no other
  function automatic void check_lanes();
    int slot = cycle % HISTORY;
    for (int plane = 0; plane < PLANES; plane++)
      for (int port = 0; port < PORTS; port++) begin
        int                   serial = expect_cell[slot][plane][port];
        logic [LANE_BITS-1:0] data  = lane_out_data[plane][port*LANE_BITS +: LANE_BITS];
        logic                 valid = lane_out_valid[plane][port];
        expect_cell[slot][plane][port] = -1;
        if (serial < 0) begin
          if (valid !== 1'b0)
            fail($sformatf("beat on output %0d of plane %0d with no cell due", port, plane));
          continue;
        end
        if (valid !== 1'b1 || data !== expect_data[slot][plane][port]
            || lane_out_par[plane][port] !== ^expect_data[slot][plane][port]) begin
          if (!cell_lost.exists(serial)) begin
            lost[plane]++;
            fail($sformatf("cell %0d lost on plane %0d at output %0d, beat %0d: valid %b", serial, plane, port,
                           cell_beats[serial], valid));
          end
          cell_lost[serial] = 1'b1;
        end
        cell_beats[serial]++;
        if (cell_beats[serial] == BEATS) begin
          if (!cell_lost.exists(serial))
            delivered[phase][plane]++;
          cell_beats.delete(serial);
          cell_lost.delete(serial);
        end
      end
  endfunction

  function automatic void check_passthrough();
    if (cycle < 3)
      return;
    if (pt_out !== pt_history[(cycle - 2) % HISTORY])
      fail("pt_out differs from pt_in two cycles before");
    pt_checked++;
  endfunction

  // A grant or rv_load at the pins comes from the cycle before, so it is an
  // error when the plane was disabled in that cycle. rv_swap reaches the tiles
  // in every frame by design and must then carry no route vector.
  function automatic void check_switched();
    int plane;
    for (int index = 0; index < SWITCHED; index++) begin
      bit disabled;
      bit load;
      bit swap;
      plane    = FIRST_OFF + index;
      disabled = cells.switched_mask[index] !== 1'b1 || cells.iso_sync !== 1'b0;
      load     = cells.switched_rv_load[index] === 1'b1;
      swap     = cells.switched_rv_swap[index] === 1'b1;
      if ($isunknown({cells.switched_rv_load[index], cells.switched_rv_swap[index]}))
        fail($sformatf("rv_load or rv_swap of plane %0d is unknown", plane));
      if (disabled_before[index]) begin
        disabled_cycles[index]++;
        if (gnt_valid !== '0 && gnt_plane === plane)
          fail($sformatf("grant to plane %0d, which is disabled", plane));
        if (load)
          fail($sformatf("rv_load to plane %0d, which is disabled", plane));
        if (swap && !shadow_loaded[index])
          empty_swaps[index]++;
      end
      if (swap && shadow_loaded[index] && iso_req !== 1'b0) begin
        isolated_swaps[index]++;
        fail($sformatf("rv_swap puts a route vector in force on plane %0d while iso_req is high", plane));
      end
      if (load)
        shadow_loaded[index] = 1'b1;
      else if (swap)
        shadow_loaded[index] = 1'b0;
      if (load && phase == BACK)
        loads_back[index]++;
      if (disabled != disabled_before[index])
        $display("plane %0d %s in cycle %0d", plane, disabled ? "disabled" : "enabled", cycle);
      disabled_before[index] = disabled;
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      check_unknowns();
      check_lanes();
      check_switched();
    end
    check_passthrough();
    take_grants();
    drive_lanes();
    report_cells();
    drive_passthrough();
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
    $display("cycle %0d: PLANE_ENABLE written with %h", cycle, data);
  endtask

  task automatic wait_drained();
    bit          acked;
    logic [31:0] status;
    for (int read = 0; read < STATUS_READS; read++) begin
      ring_access(1'b0, STATUS, '0, acked, status);
      if (acked && status[31] === 1'b0 && status[7:6] === 2'b00 && status[8] === 1'b1) begin
        $display("cycle %0d: planes 6 and 7 drained after %0d STATUS reads, STATUS %h", cycle, read + 1, status);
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

  task automatic raise_iso_req();
    @(negedge clk);
    iso_req = 1'b1;
    $display("cycle %0d: iso_req raised", cycle);
    repeat (ISO_WAIT) @(negedge clk);
  endtask

  // The order of the interface: mask, drain, iso_req, sw_rst_n, rail. The
  // early sequence raises iso_req first, with cells still granted to the planes.
  task automatic power_down();
    phase = DOWN;
    if (scenario == "early")
      raise_iso_req();
    ring_write(PLANE_ENABLE, 32'h3F);
    wait_drained();
    if (scenario == "ordered")
      raise_iso_req();
    @(negedge clk);
    sw_rst_n = 1'b0;
    $display("cycle %0d: sw_rst_n asserted", cycle);
    @(negedge clk);
    rail_off = 1'b1;
    cells.power_off();
    phase = OFF;
    $display("cycle %0d: VDD_SW off, %0d nets forced unknown", cycle, cells.FORCED_NETS);
  endtask

  task automatic power_up();
    int known;
    known = cells.known_off_cells(1'b0);
    if (known != 0)
      fail($sformatf("%0d of %0d sequential cells of the switched tiles are known with the rail off", known,
                     cells.OFF_CELLS));
    @(negedge clk);
    rail_off = 1'b0;
    cells.power_on();
    phase = UP;
    #0.05;
    known = cells.known_off_cells(1'b1);
    if (known != 0)
      fail($sformatf("%0d of %0d flops of the switched tiles are known at power-up", known, cells.OFF_FLOPS));
    $display("cycle %0d: VDD_SW on, %0d of %0d flops of the switched tiles unknown", cycle,
             cells.OFF_FLOPS - known, cells.OFF_FLOPS);
    repeat (RAIL_SETTLE) @(negedge clk);
    sw_rst_n = 1'b1;
    $display("cycle %0d: sw_rst_n released", cycle);
    repeat (RESET_WAIT) @(negedge clk);
    iso_req = 1'b0;
    $display("cycle %0d: iso_req released", cycle);
    ring_write(PLANE_ENABLE, 32'hFF);
  endtask

  task automatic report();
    $display("cells delivered whole, by phase");
    $display("plane  %10s  %10s  %10s  %10s  %10s  %6s", phase_name[WARM], phase_name[DOWN], phase_name[OFF],
             phase_name[UP], phase_name[BACK], "lost");
    for (int plane = 0; plane < PLANES; plane++)
      $display("%5d  %10d  %10d  %10d  %10d  %10d  %6d", plane, delivered[WARM][plane], delivered[DOWN][plane],
               delivered[OFF][plane], delivered[UP][plane], delivered[BACK][plane], lost[plane]);
    for (int index = 0; index < SWITCHED; index++)
      $display("plane %0d: disabled for %0d cycles with %0d empty rv_swap pulses, %0d route vectors put in force while isolated, %0d rv_load after power-up",
               FIRST_OFF + index, disabled_cycles[index], empty_swaps[index], isolated_swaps[index],
               loads_back[index]);
    $display("pass-through words checked: %0d", pt_checked);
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
    $display("scenario %s, seed %0d: %0d output bits and %0d always-on flops checked, %0d nets forced while off",
             scenario, seed, OUTPUT_BITS, cells.AON_FLOPS, cells.FORCED_NETS);

    for (int slot = 0; slot < HISTORY; slot++)
      for (int plane = 0; plane < PLANES; plane++)
        for (int port = 0; port < PORTS; port++)
          expect_cell[slot][plane][port] = -1;
    for (int plane = 0; plane < PLANES; plane++) begin
      lane_in_valid[plane] = '0;
      lane_in_par[plane]   = '0;
      lane_in_data[plane]  = '0;
    end
    shuffle();

    reset_at_minimum();
    $display("cycle %0d: resets released", cycle);
    for (int index = 0; index < SWITCHED; index++)
      disabled_before[index] = 1'b1;
    checking = 1'b1;
    traffic  = 1'b1;
    repeat (warm_cycles) @(negedge clk);
    if (!checking_flops)
      fail("always-on flops are still unknown when the power-down starts");

    power_down();
    repeat (off_cycles) @(negedge clk);
    power_up();
    phase = BACK;
    repeat (on_cycles) @(negedge clk);

    // Grants from here on are not sent, and the cells in flight leave
    closing = 1'b1;
    traffic = 1'b0;
    repeat (HISTORY) @(negedge clk);
    if (cell_beats.num() != 0)
      fail($sformatf("%0d cells never left", cell_beats.num()));

    report();
    for (int plane = 0; plane < FIRST_OFF; plane++)
      for (int stage = DOWN; stage <= UP; stage++)
        if (delivered[stage][plane] == 0)
          fail($sformatf("plane %0d carried no cell in the %s phase", plane, phase_name[stage]));
    for (int index = 0; index < SWITCHED; index++)
      if (delivered[BACK][FIRST_OFF + index] == 0 || loads_back[index] == 0)
        fail($sformatf("plane %0d carried no cell after power-up", FIRST_OFF + index));

    $display("%0d cycles simulated", cycle);
    if (errors == 0)
      $display("GATE PASS scenario %s: no unknown output or always-on flop, no matching to a disabled plane, no cell lost",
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
