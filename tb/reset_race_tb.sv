// Resets that fall near a clock edge at the crossings of the segment finder.
module reset_race_tb;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] DROPS = 16'h0008;
  localparam logic [15:0] TABLE_A = 16'h1000;
  localparam logic [15:0] TABLE_B = 16'h2000;
  localparam int MAX_TRANSFERS = 64;
  localparam int MAX_HIT_LINES = 16384;
  localparam int BANK_EVENTS = 20;

  // RUN OPTIONS
  string test_name = "drops_reset";
  int seed = 1;
  real period_ns = 12.5;
  real fabric_ns = 20.0;
  realtime clk_high;
  realtime clk_period;
  realtime fabric_high;
  realtime fabric_period;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fabric_clk = 1'b0;
  logic        ahb_hresetn = 1'b1;
  logic [1:0]  hit_valid = '0;
  logic [63:0] hit_data = '0;
  logic        seg_valid;
  logic [47:0] seg_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  segment_finder u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ERROR REPORTING
  int errors = 0;
  string first_rule = "";

  task automatic fail(string rule, string text);
    errors++;
    if (first_rule == "")
      first_rule = rule;
    if (errors <= 60)
      $display("%0.3f ns: %s: %s", $realtime, rule, text);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("RACE PASS");
      $finish;
    end
    $display("%0d errors", errors);
    $fatal(1, "RACE FAIL: %s", first_rule);
  endtask

  // CLOCKS
  realtime clk_edge = 0.0;
  realtime fabric_edge = 0.0;

  task automatic start_clocks();
    // Both phases are whole picoseconds, so an edge can be aimed at exactly.
    clk_period = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0;
    clk_high = real'($rtoi(period_ns * 500.0)) / 1000.0;
    fabric_period = real'($rtoi(fabric_ns * 1000.0 + 0.5)) / 1000.0;
    fabric_high = real'($rtoi(fabric_ns * 500.0)) / 1000.0;
    fork
      forever begin
        #(clk_period - clk_high);
        clk = 1'b1;
        #(clk_high);
        clk = 1'b0;
      end
      begin
        #(real'($rtoi(period_ns * (130.0 + 170.0 * (seed % 5)))) / 1000.0);
        forever begin
          #(fabric_period - fabric_high);
          fabric_clk = 1'b1;
          #(fabric_high);
          fabric_clk = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk)
    clk_edge = $realtime;

  always @(posedge fabric_clk)
    fabric_edge = $realtime;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.1);
  endtask

  task automatic ahb_align();
    @(posedge fabric_clk);
    #(fabric_period * 0.1);
  endtask

  // HREADY
  // HREADY takes hreadyout a little after each edge instead of following it at once. At an
  // edge the two agree, but an asynchronous reset of the slave then leaves every bus input
  // still until the next edge.
  always @(posedge fabric_clk) begin
    #(fabric_period * 0.05);
    ahb_hready = ahb_hreadyout;
  end

  // AHB MASTER
  bit          transfer_write [MAX_TRANSFERS];
  logic [15:0] transfer_address [MAX_TRANSFERS];
  logic [31:0] transfer_data [MAX_TRANSFERS];
  logic [31:0] transfer_read [MAX_TRANSFERS];
  bit          transfer_error [MAX_TRANSFERS];
  bit          transfer_done [MAX_TRANSFERS];
  realtime     transfer_start [MAX_TRANSFERS];   // start of D1
  int transfer_count = 0;

  task automatic add_transfer(bit write, logic [15:0] address, logic [31:0] data = '0);
    transfer_write[transfer_count] = write;
    transfer_address[transfer_count] = address;
    transfer_data[transfer_count] = data;
    transfer_read[transfer_count] = '0;
    transfer_error[transfer_count] = 1'b0;
    transfer_done[transfer_count] = 1'b0;
    transfer_start[transfer_count] = 0.0;
    transfer_count++;
  endtask

  // Transfers run back to back. The bus changes only a tenth of a cycle after an edge.
  // An edge in ahb_hresetn ends the run with the rest left undone.
  task automatic ahb_run();
    int issue;
    int active;
    if ($realtime - fabric_edge > fabric_period * 0.15 || $realtime < fabric_edge + fabric_period * 0.09)
      ahb_align();
    issue = 0;
    active = -1;
    while (issue < transfer_count || active >= 0) begin
      if (issue < transfer_count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = transfer_address[issue];
        ahb_hwrite = transfer_write[issue];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      ahb_hwdata = active >= 0 && transfer_write[active] ? transfer_data[active] : 32'd0;

      @(posedge fabric_clk);
      if (!ahb_hresetn)
        break;
      if (active >= 0 && ahb_hready) begin
        transfer_error[active] = ahb_hresp;
        transfer_read[active] = ahb_hrdata;
        transfer_done[active] = 1'b1;
        active = -1;
      end
      if (ahb_hready && issue < transfer_count) begin
        active = issue;
        transfer_start[active] = $realtime;
        issue++;
      end
      #(fabric_period * 0.1);
    end
    if (!ahb_hresetn)
      #(fabric_period * 0.1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
  endtask

  task automatic check_okay(string what);
    for (int index = 0; index < transfer_count; index++)
      if (!transfer_done[index] || transfer_error[index])
        fail("set-up", $sformatf("%s of %h got %s", what, transfer_address[index],
                                 transfer_done[index] ? "ERROR" : "no response"));
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    transfer_count = 0;
    add_transfer(1'b1, address, data);
    ahb_run();
    check_okay("write");
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    transfer_count = 0;
    add_transfer(1'b0, address);
    ahb_run();
    check_okay("read");
    data = transfer_read[0];
  endtask

  task automatic wait_acknowledge(bit value);
    logic [31:0] status;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ahb_read(STATUS, status);
      if (status === {31'd0, value})
        return;
    end
    fail("set-up", $sformatf("stop acknowledge never became %b", value));
    finish_run();
  endtask

  // R-T TABLES
  logic [7:0] table_now [0:1023];   // what both tables should hold

  function automatic logic [15:0] entry_address(logic [15:0] range, int entry);
    return range | 16'(entry << 2);
  endfunction

  task automatic load_tables();
    for (int first = 0; first < 1024; first += 32) begin
      transfer_count = 0;
      for (int entry = first; entry < first + 32; entry++)
        add_transfer(1'b1, entry_address(entry % 2 ? TABLE_B : TABLE_A, entry), {24'd0, table_now[entry]});
      ahb_run();
      check_okay("table load");
    end
  endtask

  // Reads every entry of both tables. Entry changed may hold the byte written instead.
  task automatic check_tables(string rule, int changed = -1, logic [7:0] written = '0);
    int wrong;
    wrong = 0;
    for (int first = 0; first < 1024; first += 16) begin
      transfer_count = 0;
      for (int entry = first; entry < first + 16; entry++) begin
        add_transfer(1'b0, entry_address(TABLE_A, entry));
        add_transfer(1'b0, entry_address(TABLE_B, entry));
      end
      ahb_run();
      check_okay("table read");
      for (int index = 0; index < transfer_count; index++) begin
        int entry;
        logic [31:0] data;
        entry = first + index / 2;
        data = transfer_read[index];
        if (data === {24'd0, table_now[entry]} || (entry == changed && data === {24'd0, written}))
          continue;
        wrong++;
        fail(rule, $sformatf("table %s entry %h reads %h, held %h%s", index % 2 ? "B" : "A", 10'(entry), data,
                             table_now[entry], entry == changed ? $sformatf(" or written %h", written) : ""));
      end
    end
    if (wrong > 0)
      $display("  %0d table entries wrong", wrong);
  endtask

  // START
  task automatic start_up();
    #0.5;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (3) @(posedge fabric_clk);
    #(fabric_period * 0.1);
    rst_n = 1'b1;
    @(posedge fabric_clk);
    #(fabric_period * 0.1);
    ahb_hresetn = 1'b1;
    wait_acknowledge(1'b1);
  endtask

  task automatic load_rt_table();
    logic [7:0] rt_table [0:1023];
    $readmemh("tests/cases/rt_table.hex", rt_table);
    foreach (rt_table[entry])
      table_now[entry] = rt_table[entry];
    load_tables();
  endtask

  task automatic run_core();
    ahb_write(CTRL, 32'd0);
    wait_acknowledge(1'b0);
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // HITS
  function automatic logic [31:0] hit_word(int layer, int tube, int drift, int bx);
    return {2'(layer), 8'(tube), 10'(drift), 12'(bx)};
  endfunction

  // Three-hit windows of one perpendicular track with a new bunch crossing every one and a
  // half cycles. The builder emits two windows in three cycles and the engines take one in
  // six, so the queue fills and then drops.
  task automatic flood(int windows, int first_bx);
    for (int line = 0; line < (3 * windows + 1) / 2; line++) begin
      logic [1:0] valid;
      logic [63:0] data;
      valid = '0;
      data = '0;
      for (int lane = 0; lane < 2; lane++) begin
        int slot;
        slot = 2 * line + lane;
        if (slot < 3 * windows) begin
          valid[lane] = 1'b1;
          data[32 * lane +: 32] = hit_word(slot % 3, 40, 300, (first_bx + slot / 3) % 4096);
        end
      end
      hit_valid = valid;
      hit_data = data;
      @(posedge clk);
      #(clk_period * 0.1);
    end
    hit_valid = '0;
    hit_data = '0;
  endtask

  // TEST DROPS_RESET
  // At the fall of rst_n the core's Gray register clears at once. The skew of the reset tree
  // is modelled by holding the synchronizer inputs of some set bits at 1 until just after
  // the next fabric edge, so the first stages take a mixed word there.
  logic [15:0] skew_mask = '0;
  wire  [15:0] sync_input;
  event skew_on;
  event skew_off;

  for (genvar index = 0; index < 16; index++) begin : skew
    assign sync_input[index] = u_dut.u_ahb_slave.drop_sync[index].u_sync.d;

    always @(skew_on)
      if (skew_mask[index])
        force u_dut.u_ahb_slave.drop_sync[index].u_sync.d = 1'b1;

    always @(skew_off)
      release u_dut.u_ahb_slave.drop_sync[index].u_sync.d;
  end

  function automatic int gray_to_count(logic [15:0] gray);
    logic [15:0] count;
    count[15] = gray[15];
    for (int index = 14; index >= 0; index--)
      count[index] = count[index + 1] ^ gray[index];
    return count;
  endfunction

  int flood_windows [int];
  logic [15:0] loaded_gray;
  int flood_bx = 0;

  // Floods until the core holds exactly target drops, resetting the core between tries.
  task automatic make_drops(int target);
    int windows;
    int held;
    windows = flood_windows.exists(target) ? flood_windows[target] : target + 10;
    for (int attempt = 0; attempt < 16; attempt++) begin
      flood(windows, flood_bx);
      flood_bx += windows + 8;
      wait_core(30);
      held = gray_to_count(u_dut.u_window_queue.drop_count_gray);
      if (held == target) begin
        flood_windows[target] = windows;
        return;
      end
      windows = windows + target - held > 1 ? windows + target - held : 1;
      core_reset_pulse();
      wait_core(12);
    end
    fail("set-up", $sformatf("no flood gives %0d drops", target));
    finish_run();
  endtask

  // Small counts come from floods. A large count is loaded into the core's Gray register,
  // because the flood would take too long. No window arrives afterwards to change it.
  task automatic set_drops(int count);
    logic [31:0] data;
    if (count <= 64)
      make_drops(count);
    else begin
      loaded_gray = 16'(count ^ (count >> 1));
      force u_dut.u_window_queue.drop_count_gray = loaded_gray;
      #0.01;
      release u_dut.u_window_queue.drop_count_gray;
    end
    repeat (6) @(posedge fabric_clk);
    ahb_read(DROPS, data);
    if (u_dut.u_window_queue.drop_count_gray !== 16'(count ^ (count >> 1)) || data !== 32'(count)) begin
      fail("set-up", $sformatf("Gray count %h, DROPS %0d, wanted %0d", u_dut.u_window_queue.drop_count_gray,
                               data, count));
      finish_run();
    end
  endtask

  // Reads DROPS back to back from edge P on. rst_n falls 0.2 ns before edge P + 3 + offset,
  // so over both offsets a D1 starts in every cycle from that edge on.
  task automatic drops_event(int count, logic [15:0] mask, int offset, inout logic [7:0] covered);
    logic [15:0] gray;
    realtime fall_edge;
    string values;
    gray = 16'(count ^ (count >> 1));
    skew_mask = mask;
    transfer_count = 0;
    for (int index = 0; index < 8; index++)
      add_transfer(1'b0, DROPS);
    ahb_align();
    fork
      ahb_run();
      begin
        repeat (2 + offset) @(posedge fabric_clk);
        #(fabric_period - 0.2);
        -> skew_on;
        rst_n = 1'b0;
        fall_edge = $realtime + 0.2;
        #0.1;
        if (sync_input !== mask || u_dut.u_window_queue.drop_count_gray !== 16'd0)
          fail("set-up", $sformatf("synchronizer inputs %h, core Gray %h after the fall", sync_input,
                                   u_dut.u_window_queue.drop_count_gray));
        @(posedge fabric_clk);
        if ($realtime - fall_edge > 0.001 || fall_edge - $realtime > 0.001)
          fail("set-up", $sformatf("rst_n fell %0.3f ns before the fabric edge", $realtime - fall_edge + 0.2));
        #0.01;
        -> skew_off;
        #0.01;
        if (sync_input !== 16'd0)
          fail("set-up", $sformatf("synchronizer inputs %h after the release", sync_input));
        repeat (3) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
    join
    check_okay("DROPS read");

    values = "";
    for (int index = 0; index < transfer_count; index++) begin
      int cycle;
      logic [31:0] data;
      data = transfer_read[index];
      cycle = $rtoi((transfer_start[index] - fall_edge) / fabric_period + 100.5) - 100;
      if (cycle >= 0 && cycle < 8)
        covered[cycle] = 1'b1;
      values = {values, $sformatf(" %0d", data)};
      if (data !== 32'(count) && data !== 32'd0)
        fail("DROPS read during rst_n",
             $sformatf("count %0d (Gray %h), subset %h, offset %0d: read with D1 at %0.3f ns, cycle %0d after the edge at %0.3f ns, reads %0d",
                       count, gray, mask, offset, transfer_start[index], cycle, fall_edge, data));
    end
    $display("drops: count %0d (Gray %h), subset %h, offset %0d, reads%s", count, gray, mask, offset, values);
  endtask

  task automatic test_drops_reset();
    int counts [3] = '{5, 10, 32768};
    int events;
    logic [31:0] data;
    start_up();
    load_rt_table();
    run_core();
    events = 0;
    foreach (counts[which]) begin
      int count;
      logic [15:0] gray;
      int set_bits [$];
      count = counts[which];
      gray = 16'(count ^ (count >> 1));
      set_bits.delete();
      for (int index = 0; index < 16; index++)
        if (gray[index])
          set_bits.push_back(index);
      for (int subset = 1; subset < (1 << set_bits.size()) - 1; subset++) begin
        logic [15:0] mask;
        logic [7:0] covered;
        mask = '0;
        foreach (set_bits[index])
          if (subset & (1 << index))
            mask[set_bits[index]] = 1'b1;
        covered = '0;
        for (int offset = 0; offset < 2; offset++) begin
          set_drops(count);
          drops_event(count, mask, offset, covered);
          events++;
          wait_core(12);
        end
        if (covered[5:0] !== 6'h3F)
          fail("set-up", $sformatf("subset %h: D1 started only in cycles %b after the edge", mask, covered));
      end
    end
    repeat (8) @(posedge fabric_clk);
    ahb_read(DROPS, data);
    if (data !== 32'd0)
      fail("DROPS read during rst_n", $sformatf("DROPS reads %0d at the end", data));
    $display("drops: %0d events", events);
  endtask

  // PORT 0 WATCH
  // From a reset's fall to the next rising edge of the port's clock, no port 0 input of a
  // memory may move. The bench's own bus inputs are watched too.
  wire [19:0] table_a_port = {u_dut.u_table_a.csb0, u_dut.u_table_a.web0, u_dut.u_table_a.addr0,
                              u_dut.u_table_a.din0};
  wire [19:0] table_b_port = {u_dut.u_table_b.csb0, u_dut.u_table_b.web0, u_dut.u_table_b.addr0,
                              u_dut.u_table_b.din0};
  wire [59:0] bus_inputs = {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready};
  wire [45:0] bank_port [4];

  assign bank_port[0] = {u_dut.u_vote0.u_bank.u_sram.csb0, u_dut.u_vote0.u_bank.u_sram.web0,
                         u_dut.u_vote0.u_bank.u_sram.wmask0, u_dut.u_vote0.u_bank.u_sram.addr0,
                         u_dut.u_vote0.u_bank.u_sram.din0};
  assign bank_port[1] = {u_dut.u_vote1.u_bank.u_sram.csb0, u_dut.u_vote1.u_bank.u_sram.web0,
                         u_dut.u_vote1.u_bank.u_sram.wmask0, u_dut.u_vote1.u_bank.u_sram.addr0,
                         u_dut.u_vote1.u_bank.u_sram.din0};
  assign bank_port[2] = {u_dut.u_vote2.u_bank.u_sram.csb0, u_dut.u_vote2.u_bank.u_sram.web0,
                         u_dut.u_vote2.u_bank.u_sram.wmask0, u_dut.u_vote2.u_bank.u_sram.addr0,
                         u_dut.u_vote2.u_bank.u_sram.din0};
  assign bank_port[3] = {u_dut.u_vote3.u_bank.u_sram.csb0, u_dut.u_vote3.u_bank.u_sram.web0,
                         u_dut.u_vote3.u_bank.u_sram.wmask0, u_dut.u_vote3.u_bank.u_sram.addr0,
                         u_dut.u_vote3.u_bank.u_sram.din0};

  bit          table_watch = 1'b0;
  logic [19:0] table_held [2];
  logic [59:0] bus_held;
  string       table_case = "";
  bit          bank_watch = 1'b0;
  logic [45:0] bank_held [4];
  string       bank_case = "";

  function automatic string table_fields(logic [19:0] port);
    return $sformatf("csb0 %b web0 %b addr0 %h din0 %h", port[19], port[18], port[17:8], port[7:0]);
  endfunction

  function automatic string bank_fields(logic [45:0] port);
    return $sformatf("csb0 %b web0 %b wmask0 %h addr0 %h din0 %h", port[45], port[44], port[43:40], port[39:32],
                     port[31:0]);
  endfunction

  always @(table_a_port or table_b_port)
    if (table_watch) begin
      if (table_a_port !== table_held[0])
        fail("table inputs still in ahb_hresetn", $sformatf("%s: table A %s, was %s", table_case,
             table_fields(table_a_port), table_fields(table_held[0])));
      if (table_b_port !== table_held[1])
        fail("table inputs still in ahb_hresetn", $sformatf("%s: table B %s, was %s", table_case,
             table_fields(table_b_port), table_fields(table_held[1])));
    end

  always @(bus_inputs)
    if (table_watch && bus_inputs !== bus_held)
      fail("bench bus still", $sformatf("%s: bus inputs %h, were %h", table_case, bus_inputs, bus_held));

  always @(posedge fabric_clk)
    table_watch = 1'b0;

  always @(bank_port[0] or bank_port[1] or bank_port[2] or bank_port[3])
    if (bank_watch)
      for (int bank = 0; bank < 4; bank++)
        if (bank_port[bank] !== bank_held[bank])
          fail("bank inputs still in rst_n", $sformatf("%s: bank %0d %s, was %s", bank_case, bank,
               bank_fields(bank_port[bank]), bank_fields(bank_held[bank])));

  always @(posedge clk)
    bank_watch = 1'b0;

  // PORT 0 WRITES
  bit write_watch = 1'b0;

  always @(posedge fabric_clk)
    if (write_watch && (!table_a_port[19] && !table_a_port[18] || !table_b_port[19] && !table_b_port[18]))
      fail("refused write in ahb_hresetn", $sformatf("port 0 write: table A %s, table B %s",
           table_fields(table_a_port), table_fields(table_b_port)));

  // TEST TABLE_RESET
  // Two table transfers back to back, to entries 0x0FF and 0x100, from edge P on. The first
  // one's A ends at edge P + 1 and its D1 at P + 2. ahb_hresetn falls at one of four points.
  localparam string FALL_NAME [4] = '{"0.2 ns before the end of A", "mid-D1", "0.2 ns before the end of D1",
                                      "mid-D2"};

  task automatic table_event(bit write, int fall);
    logic [7:0] written;
    realtime fall_time;
    string phase;
    written = ~table_now[255];
    table_case = $sformatf("table %s, fall %s", write ? "write" : "read", FALL_NAME[fall]);
    transfer_count = 0;
    add_transfer(write, entry_address(TABLE_A, 255), {24'hA5A5A5, written});
    add_transfer(write, entry_address(TABLE_A, 256), {24'h5A5A5A, ~table_now[256]});
    ahb_align();
    fork
      ahb_run();
      begin
        case (fall)
          0: #(fabric_period * 0.9 - 0.2);
          1: begin
            @(posedge fabric_clk);
            #(fabric_period / 2.0);
          end
          2: begin
            @(posedge fabric_clk);
            #(fabric_period - 0.2);
          end
          default: begin
            repeat (2) @(posedge fabric_clk);
            #(fabric_period / 2.0);
          end
        endcase
        phase = $sformatf("hreadyout %b, haddr %h", ahb_hreadyout, ahb_haddr);
        table_held[0] = table_a_port;
        table_held[1] = table_b_port;
        bus_held = bus_inputs;
        table_watch = 1'b1;
        ahb_hresetn = 1'b0;
        fall_time = $realtime;
        @(posedge fabric_clk);
        $display("%s at %0.3f ns (%s), %0.3f ns before the edge", table_case, fall_time, phase,
                 $realtime - fall_time);
        repeat (2) @(posedge fabric_clk);
        #(fabric_period * 0.1);
        ahb_hresetn = 1'b1;
      end
    join
    wait_acknowledge(1'b1);

    if (write) begin
      check_tables("tables after ahb_hresetn", 255, written);
      transfer_count = 0;
      add_transfer(1'b0, entry_address(TABLE_A, 255));
      add_transfer(1'b0, entry_address(TABLE_B, 255));
      ahb_run();
      $display("  entry 0FF reads %h in table A and %h in table B (held %h, written %h)", transfer_read[0][7:0],
               transfer_read[1][7:0], table_now[255], written);
      ahb_write(entry_address(TABLE_A, 255), {24'd0, table_now[255]});
    end else
      check_tables("tables after ahb_hresetn");
  endtask

  // A master outside the reset shows a write to entry 005 in the last cycle of ahb_hresetn
  // and a read of entry 009 in the first cycle after it.
  task automatic first_read_event();
    table_now[5] = 8'h3C;
    table_now[9] = 8'hC3;
    transfer_count = 0;
    for (int entry = 5; entry <= 9; entry += 4) begin
      add_transfer(1'b1, entry_address(TABLE_A, entry), {24'd0, table_now[entry]});
      add_transfer(1'b1, entry_address(TABLE_B, entry), {24'd0, table_now[entry]});
    end
    ahb_run();
    check_okay("table load");

    ahb_align();
    ahb_hresetn = 1'b0;
    @(posedge fabric_clk);
    #(fabric_period * 0.1);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = entry_address(TABLE_A, 5);
    @(posedge fabric_clk);
    #(fabric_period * 0.1);
    ahb_hresetn = 1'b1;
    transfer_count = 0;
    add_transfer(1'b0, entry_address(TABLE_A, 9));
    ahb_run();

    $display("first read after ahb_hresetn: entry 009 reads %h (005 holds %h, 009 holds %h)", transfer_read[0],
             table_now[5], table_now[9]);
    if (!transfer_done[0] || transfer_error[0] || transfer_read[0] !== {24'd0, table_now[9]})
      fail("table read after ahb_hresetn", $sformatf("read of entry 009 got %s %h, held %h",
           transfer_done[0] ? (transfer_error[0] ? "ERROR" : "OKAY") : "no response", transfer_read[0],
           table_now[9]));
    wait_acknowledge(1'b1);
    check_tables("table read after ahb_hresetn");
  endtask

  // The table write right behind the start's CTRL write has its address phase while STATUS
  // is still 1. The reset reaches the acknowledge synchronizer's first stage only 0.5 ns after
  // the edge that ends that phase, which is modelled by holding the stage at 1 until then.
  // After the release the stage keeps 1 until the next edge clears it.
  task automatic refused_write_event();
    realtime fall_time;
    transfer_count = 0;
    add_transfer(1'b1, CTRL, 32'd0);
    add_transfer(1'b1, entry_address(TABLE_B, 300), {24'd0, ~table_now[300]});
    ahb_align();
    write_watch = 1'b1;
    fork
      ahb_run();
      begin
        repeat (2) @(posedge fabric_clk);
        #(fabric_period - 0.2);
        if (u_dut.u_ahb_slave.stop !== 1'b0 || u_dut.u_ahb_slave.acknowledge_sync !== 1'b1 || !ahb_hready
            || ahb_haddr !== entry_address(TABLE_B, 300))
          fail("set-up", $sformatf("stop %b, STATUS %b, hready %b, haddr %h before the fall", u_dut.u_ahb_slave.stop,
                                   u_dut.u_ahb_slave.acknowledge_sync, ahb_hready, ahb_haddr));
        force u_dut.u_ahb_slave.u_acknowledge_sync.first_stage = 1'b1;
        ahb_hresetn = 1'b0;
        fall_time = $realtime;
        @(posedge fabric_clk);
        $display("refused write in ahb_hresetn: fall at %0.3f ns, %0.3f ns before the edge", fall_time,
                 $realtime - fall_time);
        #0.5;
        release u_dut.u_ahb_slave.u_acknowledge_sync.first_stage;
        repeat (2) @(posedge fabric_clk);
        #(fabric_period * 0.1);
        ahb_hresetn = 1'b1;
        @(posedge fabric_clk);
        #(fabric_period * 0.1);
        write_watch = 1'b0;
      end
    join
    wait_acknowledge(1'b1);
    check_tables("refused write in ahb_hresetn");
  endtask

  // The same start and refused write with the reset tree skewed the other way. Its set of
  // the stop bit arrives 0.2 ns before the edge that ends the write's address phase, which
  // is modelled by forcing the bit, and the rest of the slave takes the reset 0.5 ns after it.
  task automatic early_stop_event();
    realtime force_time;
    realtime edge_time;
    transfer_count = 0;
    add_transfer(1'b1, CTRL, 32'd0);
    add_transfer(1'b1, entry_address(TABLE_B, 300), {24'd0, ~table_now[300]});
    ahb_align();
    write_watch = 1'b1;
    fork
      ahb_run();
      begin
        repeat (2) @(posedge fabric_clk);
        #(fabric_period - 0.2);
        $display("early stop in ahb_hresetn: stop %b, STATUS %b, hready %b, hsel %b, htrans %b, hwrite %b, haddr %h %s",
                 u_dut.u_ahb_slave.stop, u_dut.u_ahb_slave.acknowledge_sync, ahb_hready, ahb_hsel, ahb_htrans,
                 ahb_hwrite, ahb_haddr, "before the force");
        if (u_dut.u_ahb_slave.stop !== 1'b0 || u_dut.u_ahb_slave.acknowledge_sync !== 1'b1 || !ahb_hready
            || !ahb_hsel || ahb_htrans !== 2'b10 || !ahb_hwrite || ahb_haddr !== entry_address(TABLE_B, 300))
          fail("set-up", "the table write's address phase is not on the bus with stop 0 and STATUS 1");
        force u_dut.u_ahb_slave.stop = 1'b1;
        force_time = $realtime;
        @(posedge fabric_clk);
        edge_time = $realtime;
        #0.5;
        ahb_hresetn = 1'b0;
        $display("early stop in ahb_hresetn: stop forced at %0.3f ns, edge at %0.3f ns, fall at %0.3f ns", force_time,
                 edge_time, $realtime);

        repeat (3) @(posedge fabric_clk);
        #(fabric_period * 0.1);
        release u_dut.u_ahb_slave.stop;
        if (u_dut.u_ahb_slave.stop !== 1'b1)
          fail("set-up", $sformatf("stop %b at the release", u_dut.u_ahb_slave.stop));
        ahb_hresetn = 1'b1;
        @(posedge fabric_clk);
        #(fabric_period * 0.1);
        write_watch = 1'b0;
      end
    join
    wait_acknowledge(1'b1);
    check_tables("refused write in ahb_hresetn");
  endtask

  task automatic test_table_reset();
    start_up();
    foreach (table_now[entry])
      table_now[entry] = next_random();
    load_tables();
    check_tables("tables after loading");
    for (int write = 1; write >= 0; write--)
      for (int fall = 0; fall < 4; fall++)
        table_event(write, fall);
    $display("table: 8 events");
    first_read_event();
    refused_write_event();
    early_stop_event();
  endtask

  // TEST BANK_RESET
  logic [79:0] hit_lines [0:MAX_HIT_LINES-1];
  int hit_count = 0;
  bit streaming = 1'b0;

  task automatic load_hits();
    for (int index = 0; index < MAX_HIT_LINES; index++)
      hit_lines[index] = 'x;
    $readmemh("tests/cases/top_random_1_hits.hex", hit_lines);
    while (hit_count < MAX_HIT_LINES && !$isunknown(hit_lines[hit_count]) && !hit_lines[hit_count][68])
      hit_count++;
    if (hit_count == 0 || hit_count == MAX_HIT_LINES) begin
      fail("set-up", "cannot read tests/cases/top_random_1_hits.hex");
      finish_run();
    end
  endtask

  // Plays the hits file over and over, one line a cycle, from a random line.
  task automatic stream_hits();
    int line;
    line = next_random() % hit_count;
    while (streaming) begin
      hit_valid = hit_lines[line][65:64];
      hit_data = hit_lines[line][63:0];
      @(posedge clk);
      #(clk_period * 0.1);
      line = (line + 1) % hit_count;
    end
    hit_valid = '0;
    hit_data = '0;
  endtask

  task automatic bank_event(int number);
    string pending;
    int waited;
    wait_core(40 + next_random() % 400);
    waited = 0;
    while (bank_port[0][45] && bank_port[1][45] && bank_port[2][45] && bank_port[3][45]) begin
      wait_core(1);
      if (++waited > 5000) begin
        fail("set-up", "no bank write in 5000 cycles");
        finish_run();
      end
    end

    // A write is pending at the next edge; the reset falls 0.2 ns before it.
    pending = "";
    for (int bank = 0; bank < 4; bank++)
      if (!bank_port[bank][45])
        pending = {pending, $sformatf(" bank %0d address %h", bank, bank_port[bank][39:32])};
    #(clk_edge + clk_period - 0.2 - $realtime);
    bank_case = $sformatf("event %0d", number);
    foreach (bank_held[bank])
      bank_held[bank] = bank_port[bank];
    bank_watch = 1'b1;
    rst_n = 1'b0;
    $display("bank: event %0d at %0.3f ns, writes pending:%s", number, $realtime, pending);
    @(posedge clk);
    repeat (2) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic test_bank_reset();
    load_hits();
    start_up();
    load_rt_table();
    run_core();
    streaming = 1'b1;
    @(posedge clk);
    #(clk_period * 0.1);
    fork
      stream_hits();
      begin
        for (int number = 0; number < BANK_EVENTS; number++)
          bank_event(number);
        streaming = 1'b0;
      end
    join
    $display("bank: %0d events", BANK_EVENTS);
  endtask

  // WATCHDOG
  initial begin
    #20_000_000;
    fail("watchdog", "the run took too long");
    finish_run();
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fabric_ns=%f", fabric_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    start_clocks();
    $display("test %s, seed %0d: clk %0.3f ns, fabric_clk %0.3f ns", test_name, seed, clk_period, fabric_period);

    if (test_name == "drops_reset")
      test_drops_reset();
    else if (test_name == "table_reset")
      test_table_reset();
    else if (test_name == "bank_reset")
      test_bank_reset();
    else
      fail("set-up", $sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
