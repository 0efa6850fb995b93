===========================================
r33: testbench of release 1.2 (PROMOTE_EN)
===========================================

The main testbench follows ``CTRL.PROMOTE_EN`` of release 1.2, and under the define ``STLB_RELEASE_1_1`` it still
checks release 1.1, which builds the base layout. ``design.json`` gives the define and ``eco/design.json`` leaves it
out, so one bench serves both sign-off configurations. The twelve runs keep their names and seeds. The new directed
cases went into existing runs, because the sign-off command allows twelve runs at most.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Added
   * - ``reset_core``
     - A core reset in mixed traffic with ``PROMOTE_EN`` at 0. A lookup in the first cycle after the reset is
       answered FILLED, CTRL reads 0x3 (0x1 on release 1.1) and the next buffer hit is promoted.
   * - ``reset_apb``
     - An APB reset alone in traffic with the bit at 0. CTRL read in the first ``pclk`` cycle after the reset still
       shows the bit at 0, and a page in the buffer is then hit twice in the buffer.
   * - ``gate``
     - The valid-bit and replacement sweeps of ``tb/stlb_gating_tb.sv`` over all 256 sets, with a flush between them,
       ahead of the gate test. The main bench now catches sign-off mutants 9 and 108.
   * - ``stride``
     - Buffer hits with the bit at 0 (answers, ``HITS_BUFFER``, ``HITS_MAIN``, ``PROMOTIONS``, ``INSTALLS`` and
       ``FILLS`` against the model), setting the bit again, the duplicate rule for training, 16 trials that clear or
       set the bit around a pending promotion, and a flush write that clears it.
   * - ``apb_core_reset``
     - Writes of ``PROMOTE_EN`` alone and of every field but ``FLUSH`` and ``PARITY_INJECT``.

Every CTRL write of the existing cases now keeps ``PROMOTE_EN`` set, so they check what they checked before. Under
the define they write exactly their old values. The trials around a pending promotion first measure in which core
cycle an APB write lands, by clearing ``LOOKUPS`` during a stream of one hit a cycle. The outcome changed exactly
between S3 cycles 12 and 13 after the access started, and the hit whose S3 came in cycle 12 of a clearing write was
the pending promotion, which was still written.

Results, from ``signoff run --only design,bench,coverage,mutants`` on each release (the workload figures are those of
release 1.1: lookup rate 100.00, 3,368 cycles):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (base)
     - Release 1.2
   * - Lines covered
     - 100% (956 of 956)
     - 100% (958 of 958)
   * - Branches covered
     - 99.3% (400 of 403)
     - 99.3% (400 of 403)
   * - Mutants caught, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Mutants caught, control
     - 20 of 20 (100%)
     - 20 of 20 (100%)

The figures are by the main bench alone, which is what binds at a release. The one survivor on both is mutant 19 of
the prefetch queue, which ``make mutant-proof`` proves equal. ``make promote-mutants`` applies 17 hand mutants of the
change (reset value, write, read-back, the promotion gate and the swaps of the request and the candidate on the
training and duplicate lines) and catches all 17 in 31 s. It was seen to fail on a mutant that turns ``&&`` into
``&`` on the one-bit gate, which computes the same function and survives.

The simulated cycles of all runs rose from about 201,000 to 268,000, mostly in the gate and stride runs. Gate-level
runs were not part of this record; the sign-off runs r32 and r34 run them.

Changed lines
=============

Every hunk of ``git diff 34e9dab 549cb86 -- tb/ design.json`` is listed with its reason. Line numbers are those of
the new files.

The main bench follows ``CTRL.PROMOTE_EN`` of release 1.2 and still checks release 1.1 when it is built with ``STLB_RELEASE_1_1``, which design.json gives and eco/design.json leaves out. Every hunk of ``git diff 34e9dab -- tb/ design.json`` is listed below with its reason. Line numbers are those of the new files.

design.json
-----------

Lines 50 to 51. The bench built from design.json is the release 1.1 bench, so it gets the define ``STLB_RELEASE_1_1``. The bench section of eco/design.json has no such key and is otherwise the same.

.. code-block:: diff

   -    "timescale": "1ns/1ps"
   +    "timescale": "1ns/1ps",
   +    "defines": ["STLB_RELEASE_1_1"]

tb/stlb_model_pkg.sv
--------------------

Lines 43 to 56. The CTRL fields get names. ``PROMOTE_EN_PRESENT`` is 0 under ``STLB_RELEASE_1_1``, and ``CTRL_FIELDS`` holds the bits that a write keeps, with CTRL[1] only in release 1.2.

.. code-block:: diff

   +  // CTRL fields
   +  localparam logic [31:0] CTRL_PF_EN = 32'h0000_0001;
   +  localparam logic [31:0] CTRL_PROMOTE_EN = 32'h0000_0002;
   +  localparam logic [31:0] CTRL_PARITY_INJECT = 32'h0000_0010;
   +  localparam logic [31:0] CTRL_FLUSH = 32'h0000_0100;
   +
   +  // Release 1.1 has no PROMOTE_EN, so CTRL[1] reads 0 and every buffer hit asks for a promotion.
   +`ifdef STLB_RELEASE_1_1
   +  localparam bit PROMOTE_EN_PRESENT = 0;
   +`else
   +  localparam bit PROMOTE_EN_PRESENT = 1;
   +`endif
   +  localparam logic [31:0] CTRL_FIELDS = CTRL_PF_EN | CTRL_PARITY_INJECT | (PROMOTE_EN_PRESENT ? CTRL_PROMOTE_EN : '0);
   +

Line 59. CTRL resets to 0x3 in release 1.2 and to 0x1 in release 1.1.

.. code-block:: diff

   -  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
   +  localparam logic [31:0] CTRL_RESET = CTRL_PF_EN | (PROMOTE_EN_PRESENT ? CTRL_PROMOTE_EN : '0);

Lines 451 to 460. ``ctrl_written`` gives the value that a CTRL write leaves, and ``ctrl_promotes`` tells whether a buffer hit asks for a promotion. Release 1.1 always promotes.

.. code-block:: diff

   +  // CTRL value that a write of data leaves, FLUSH aside
   +  function automatic logic [31:0] ctrl_written(logic [31:0] data);
   +    return data & CTRL_FIELDS;
   +  endfunction
   +
   +  // A buffer hit asks for a promotion when CTRL reads this
   +  function automatic bit ctrl_promotes(logic [31:0] ctrl);
   +    return !PROMOTE_EN_PRESENT || (ctrl & CTRL_PROMOTE_EN) != 0;
   +  endfunction
   +

tb/stlb_tb.sv
-------------

Lines 24 to 26. ``CTRL_PREFETCH_OFF`` is what the existing cases write to turn prefetch off. It keeps PROMOTE_EN at its reset value, so those cases run as in release 1.1, and it is 0x0 under the define, as before.

.. code-block:: diff

   +  // CTRL with prefetch off and the other fields at reset
   +  localparam logic [31:0] CTRL_PREFETCH_OFF = CTRL_RESET & ~CTRL_PF_EN;
   +

Lines 184 to 187. State for timing an APB write against the lookups issued around it.

.. code-block:: diff

   +  // issue cycles of in-line answers, collected to time an APB write
   +  bit collect_issue = 0;
   +  longint issue_cycles [$];
   +

Lines 385 to 386. The monitor keeps the S1 cycle of each in-line answer (three cycles before the response) while a write is being timed.

.. code-block:: diff

   +    if (collect_issue)
   +      issue_cycles.push_back(cycle - 3);

Line 987. The CTRL shadow follows ``ctrl_written``, so it keeps CTRL[1] in release 1.2 and drops it in release 1.1, where writing it has no effect. Every ``check_counters`` compares CTRL with it.

.. code-block:: diff

   -        shadow_ctrl = {27'd0, data[4], 3'd0, data[0]};
   +        shadow_ctrl = ctrl_written(data);

Lines 1082 to 1086. ``flush_and_wait`` keeps its behaviour and calls ``flush_with``, which writes FLUSH together with the given fields, for the flush that clears PROMOTE_EN.

.. code-block:: diff

   +    flush_with(shadow_ctrl);
   +  endtask
   +
   +  // Flush with the other CTRL fields written as given
   +  task automatic flush_with(logic [31:0] ctrl);

Line 1089. The flush write takes the given fields and the named FLUSH bit.

.. code-block:: diff

   -    apb_write(REG_CTRL, shadow_ctrl | 32'h100);
   +    apb_write(REG_CTRL, ctrl | CTRL_FLUSH);

Lines 1338 to 1427. New tasks of the reset cases: ``prefetch_page`` trains a stride until the next page is prefetched, ``check_buffer_page`` hits a buffered page twice and checks HITS_MAIN, HITS_BUFFER, PROMOTIONS and INSTALLS against the CTRL value, and ``check_promote_core_reset`` gives a core reset in mixed traffic with PROMOTE_EN at 0, presents a lookup in the first cycle after it (FILLED, arrays empty), checks that CTRL reads its reset value and that a buffer hit is promoted again.

.. code-block:: diff

   +  // Look up a stream on one port until the page after it is prefetched, and wait for its fill
   +  task automatic prefetch_page(int port, logic [36:0] base, int stride, output logic [36:0] page);
   +    lookup_response_t response;
   +    page = base;
   +    for (int step = 0; walks_for(page, VMID_MAIN, 1) == 0; step++) begin
   +      if (step > 10) begin
   +        fail($sformatf("stride %0d from page %h prefetched nothing", stride, base));
   +        break;
   +      end
   +      lookup_and_wait(port, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), response);
   +      wait_quiet(32);
   +      page = page + 37'(stride);
   +    end
   +    wait_quiet(32);
   +  endtask
   +
   +  // Hit a prefetched page twice. The first hit moves it into the main array
   +  // when CTRL allows promotions, else both hit the buffer.
   +  task automatic check_buffer_page(int port, logic [36:0] page, string what);
   +    bit promotes = ctrl_promotes(shadow_ctrl);
   +    longint count_before [4];
   +    longint count_after [4];
   +    logic [11:0] address [4] = '{REG_HITS_MAIN, REG_HITS_BUFFER, REG_PROMOTIONS, REG_INSTALLS};
   +    string name [4] = '{"HITS_MAIN", "HITS_BUFFER", "PROMOTIONS", "INSTALLS"};
   +    longint expected [4];
   +    lookup_response_t response;
   +    int id;
   +    expected = '{promotes ? 1 : 0, promotes ? 1 : 2, promotes ? 1 : 0, 0};
   +    foreach (address[index])
   +      read_counter(address[index], count_before[index]);
   +    for (int step = 0; step < 2; step++) begin
   +      queue_lookup(port, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), 0, id);
   +      expect_status[id] = STATUS_HIT;
   +      wait_result(id, response);
   +      wait_quiet(32);
   +    end
   +    foreach (address[index]) begin
   +      read_counter(address[index], count_after[index]);
   +      if (count_after[index] - count_before[index] != expected[index])
   +        fail($sformatf("%s: %s moved by %0d over two hits, expected %0d", what, name[index],
   +                       count_after[index] - count_before[index], expected[index]));
   +    end
   +    $display("[%0t] %s: page %h %s", $realtime, what, page,
   +             promotes ? "was promoted by its first hit" : "hit the buffer twice");
   +  endtask
   +
   +  // Core reset in traffic with PROMOTE_EN at 0
   +  task automatic check_promote_core_reset();
   +    logic [36:0] page;
   +    lookup_response_t response;
   +    int id;
   +
   +    // clear the bit and keep a page in the buffer
   +    apb_write(REG_CTRL, CTRL_PF_EN);
   +    prefetch_page(1, 37'h0_0779_0000, 5, page);
   +    check_buffer_page(1, page, "PROMOTE_EN at 0 before a core reset");
   +
   +    // reset with walks out
   +    walk_latency_min = 40;
   +    walk_latency_max = 90;
   +    traffic_mode[0] = TRAFFIC_MIXED;
   +    traffic_mode[1] = TRAFFIC_MIXED;
   +    wait_cycles(120);
   +    $display("[%0t] core reset with PROMOTE_EN at 0, %0d lookups and %0d walks outstanding", $realtime,
   +             pending_total, walks.size());
   +    if (walks.size() == 0)
   +      fail("no walk outstanding at the reset");
   +    @(negedge clk);
   +    #(period_ns * 0.47);
   +    reset_fall_time = $realtime;
   +    rst_n = 0;
   +    traffic_mode[0] = TRAFFIC_OFF;
   +    traffic_mode[1] = TRAFFIC_OFF;
   +    #(period_ns * 9);
   +    rst_n = 1;
   +
   +    // offer a lookup of the buffered page in the first cycle after release
   +    queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), 0, id);
   +    expect_status[id] = STATUS_FILLED;
   +    wait_result(id, response);
   +    walk_latency_min = 6;
   +    walk_latency_max = 20;
   +    wait_quiet(64);
   +    apb_expect(REG_CTRL, CTRL_RESET, "CTRL after a core reset with PROMOTE_EN at 0");
   +
   +    // promotions are back
   +    prefetch_page(1, 37'h0_077A_0000, 5, page);
   +    check_buffer_page(1, page, "after the core reset");
   +  endtask
   +

Lines 1538 to 1539. The reset_core run ends with the core reset case for PROMOTE_EN and a counter check.

.. code-block:: diff

   +    check_promote_core_reset();
   +    check_counters("after the core reset with PROMOTE_EN at 0");

Lines 1590 to 1605. The reset_apb run clears PROMOTE_EN in traffic, gives an APB reset alone, and reads CTRL in the first pclk cycle after it, which must still read PROMOTE_EN at 0.

.. code-block:: diff

   +
   +    // APB reset alone in traffic with PROMOTE_EN at 0
   +    apb_write(REG_CTRL, CTRL_PF_EN);
   +    wait_cycles(100);
   +    #1.3;
   +    presetn = 0;
   +    #25.0;
   +    presetn = 1;
   +
   +    // access in the first pclk cycle
   +    apb_transfer(0, REG_CTRL, 0, data, error, completed);
   +    if (!completed || error)
   +      fail("first APB access after the APB reset with PROMOTE_EN at 0 failed");
   +    if (data !== ctrl_written(CTRL_PF_EN))
   +      fail($sformatf("CTRL reads %h after an APB reset, expected %h", data, ctrl_written(CTRL_PF_EN)));
   +    $display("[%0t] APB reset in traffic kept CTRL at %h, %0d lookups answered", $realtime, data, response_total);

Lines 1610 to 1697. After the APB reset a buffered page is hit twice and must stay in the buffer, then CTRL is restored. The rest of the hunk brings the cases valid and replace of the gating bench into the main bench: ``check_set_valid_bits`` installs and hits one page in each of the 256 sets in order (mutant 9), and ``check_set_replacement`` fills, hits and replaces in one set after another (mutant 108). ``test_main_sets`` runs both with prefetch off and a short walk latency, with a flush between them because the second needs empty sets.

.. code-block:: diff

   +    begin
   +      logic [36:0] page;
   +      prefetch_page(1, 37'h0_0780_0000, 5, page);
   +      check_buffer_page(1, page, "after an APB reset with PROMOTE_EN at 0");
   +    end
   +    apb_write(REG_CTRL, CTRL_RESET);
   +    check_counters("after the APB reset with PROMOTE_EN at 0");
   +  endtask
   +
   +  // main-array sets
   +
   +  // Main-array sets take their index from vpn[7:0]
   +  function automatic logic [36:0] set_page(int set, int number);
   +    return {29'(number), 8'(set)};
   +  endfunction
   +
   +  task automatic check_set_lookup(string what, int set, int number, logic [1:0] status);
   +    logic [36:0] page = set_page(set, number);
   +    lookup_response_t response;
   +    int id;
   +    pages.set_entry(page, VMID_MAIN, ASID_MAIN, plain_page(page, VMID_MAIN, ASID_MAIN, 5'b11111));
   +    queue_lookup(0, page, VMID_MAIN, ASID_MAIN, ACCESS_READ | ACCESS_PRIVILEGED, 0, id);
   +    wait_result(id, response);
   +    if (response.status != status)
   +      fail($sformatf("set %0d, %s: %s, expected %s", set, what, status_name(response.status), status_name(status)));
   +  endtask
   +
   +  // A set that reads the valid bits of another set misses here, or answers from a way it never wrote.
   +  task automatic check_set_valid_bits();
   +    longint walks_before = count_walks_demand;
   +    longint hits_before;
   +    longint hits_after;
   +    read_counter(REG_HITS_MAIN, hits_before);
   +    for (int set = 0; set < 256; set++)
   +      check_set_lookup("install", set, 1, STATUS_FILLED);
   +    $display("[%0t] one page installed in each of 256 sets", $realtime);
   +    for (int set = 0; set < 256; set++) begin
   +      check_set_lookup("hit", set, 1, STATUS_HIT);
   +      if (set % 64 == 63)
   +        $display("[%0t] sets %0d to %0d hit", $realtime, set - 63, set);
   +    end
   +    if (count_walks_demand - walks_before != 256)
   +      fail($sformatf("%0d demand walks for 256 pages", count_walks_demand - walks_before));
   +    read_counter(REG_HITS_MAIN, hits_after);
   +    if (hits_after - hits_before != 256)
   +      fail($sformatf("HITS_MAIN moved by %0d for 256 hits", hits_after - hits_before));
   +  endtask
   +
   +  // Each set is done alone, because a hit in one set of a group must not stand in for the touch of another.
   +  task automatic check_set_replacement();
   +    longint walks_before = count_walks_demand;
   +    longint hits_before;
   +    longint hits_after;
   +    read_counter(REG_HITS_MAIN, hits_before);
   +    for (int set = 0; set < 256; set++) begin
   +      // fill four ways, which leaves the first page's way next to go
   +      for (int number = 1; number <= 4; number++)
   +        check_set_lookup($sformatf("install %0d", number), set, number, STATUS_FILLED);
   +
   +      // hit the first page, which moves the victim to the third page's way
   +      check_set_lookup("hit on the first page", set, 1, STATUS_HIT);
   +      check_set_lookup("install after the hit", set, 5, STATUS_FILLED);
   +      check_set_lookup("first page after the install", set, 1, STATUS_HIT);
   +      check_set_lookup("third page after the install", set, 3, STATUS_FILLED);
   +      if (set % 64 == 63)
   +        $display("[%0t] sets %0d to %0d replaced the third page after a hit on the first", $realtime, set - 63, set);
   +    end
   +    if (count_walks_demand - walks_before != 6 * 256)
   +      fail($sformatf("%0d demand walks for the replacements, expected %0d", count_walks_demand - walks_before,
   +                     6 * 256));
   +    read_counter(REG_HITS_MAIN, hits_after);
   +    if (hits_after - hits_before != 2 * 256)
   +      fail($sformatf("HITS_MAIN moved by %0d for %0d hits", hits_after - hits_before, 2 * 256));
   +  endtask
   +
   +  // Prefetch is off, so that no promotion takes a way.
   +  task automatic test_main_sets();
   +    apb_write(REG_CTRL, CTRL_PREFETCH_OFF);
   +    walk_latency_min = 2;
   +    walk_latency_max = 4;
   +    check_set_valid_bits();
   +    flush_and_wait();
   +    check_set_replacement();
   +    walk_latency_min = 6;
   +    walk_latency_max = 20;
   +    apb_write(REG_CTRL, CTRL_RESET);
   +    wait_quiet(32);
   +    check_counters("after the main-array sets");

Line 1904. The promotion with injected parity keeps PROMOTE_EN, as the specification asks of every CTRL write. Release 1.1 writes 0x11 as before.

.. code-block:: diff

   -      apb_write(REG_CTRL, 32'h11);
   +      apb_write(REG_CTRL, CTRL_RESET | CTRL_PARITY_INJECT);

Lines 1911 to 1912. The expected CTRL value after the promotion and the restoring write follow the reset value.

.. code-block:: diff

   -      apb_expect(REG_CTRL, 1, "PARITY_INJECT clears after a promotion");
   -      apb_write(REG_CTRL, 1);
   +      apb_expect(REG_CTRL, CTRL_RESET, "PARITY_INJECT clears after a promotion");
   +      apb_write(REG_CTRL, CTRL_RESET);

Lines 2041 to 2083. The stride model counts main hits, promotions and prefetch walks, lists the pages that the main array holds, and follows CTRL on each buffer hit. A prediction whose page the buffer holds is now counted as a walk with a dropped fill, as the same-page table gives.

.. code-block:: diff

   +  longint stride_main_hits = 0;
   +  longint stride_promotions = 0;
   +  longint stride_prefetch_walks = 0;
   +
   +  // Pages that installs and promotions put into the main array since the last
   +  // core reset or flush. A page stays listed when a later install replaces its
   +  // way, so only pages installed or promoted shortly before are looked up again.
   +  bit stride_main [bit [36:0]];
   +
   +  function automatic void reset_stride_model();
   +    stride_model.reset();
   +    stride_buffer.reset();
   +    stride_main.delete();
   +    stride_fills = 0;
   +    stride_prefetch_walks = 0;
   +  endfunction
   +
   +  function automatic void flush_stride_model();
   +    stride_buffer.flush();
   +    stride_main.delete();
   +  endfunction
   +
   +  // count a buffer hit and the promotion that CTRL allows
   +  function automatic void note_buffer_hit(logic [36:0] vpn);
   +    stride_buffer_hits++;
   +    if (ctrl_promotes(shadow_ctrl)) begin
   +      stride_buffer.promote(vpn);
   +      stride_main[vpn] = 1;
   +      stride_promotions++;
   +    end
   +  endfunction
   +
   +  // A predicted page is walked even when the buffer holds it, and its fill is then dropped.
   +  function automatic void note_event(int port, logic [36:0] vpn, bit prefetch_enable, bit [1:0] threshold);
   +    bit [36:0] target;
   +    if (stride_model.process(port, vpn, prefetch_enable, threshold, target)) begin
   +      stride_prefetch_walks++;
   +      if (!stride_buffer.holds(target)) begin
   +        void'(stride_buffer.fill(target));
   +        stride_fills++;
   +      end
   +    end
   +  endfunction

Lines 2089 to 2090. ``stride_lookup`` tells a main hit from a buffer hit and a miss.

.. code-block:: diff

   -    bit [36:0] target;
   -    bit hit = stride_buffer.holds(vpn);
   +    bit main_hit = stride_main.exists(vpn);
   +    bit hit = !main_hit && stride_buffer.holds(vpn);

Lines 2093 to 2096. A main hit counts as such, and a buffer hit is promoted only when CTRL allows it.

.. code-block:: diff

   -    if (hit) begin
   -      stride_buffer_hits++;
   -      stride_buffer.promote(vpn);
   +    if (main_hit) begin
   +      stride_main_hits++;
   +    end else if (hit) begin
   +      note_buffer_hit(vpn);

Line 2099. A miss puts its page into the main array.

.. code-block:: diff

   +      stride_main[vpn] = 1;

Lines 2101 to 2102. A main hit is no predictor event. The other lookups train through ``note_event``.

.. code-block:: diff

   -    if (stride_model.process(port, vpn, prefetch_enable, threshold, target) && !stride_buffer.holds(target)) begin
   -      void'(stride_buffer.fill(target));
   -      stride_fills++;
   -    end
   +    if (!main_hit)
   +      note_event(port, vpn, prefetch_enable, threshold);

Line 2104. A main hit is answered HIT as well.

.. code-block:: diff

   -    expect_status[id] = hit ? STATUS_HIT : STATUS_FILLED;
   +    expect_status[id] = main_hit || hit ? STATUS_HIT : STATUS_FILLED;

Line 2159. Stride phase 2 turns prefetch off and keeps PROMOTE_EN.

.. code-block:: diff

   -          apb_write(REG_CTRL, 0);
   +          apb_write(REG_CTRL, CTRL_PREFETCH_OFF);

Line 2164. Stride phase 3 turns prefetch on again at the reset value.

.. code-block:: diff

   -          apb_write(REG_CTRL, 1);
   +          apb_write(REG_CTRL, CTRL_RESET);

Lines 2218 to 2219. PROMOTIONS is compared with the model's promotions, which equal its buffer hits while promotions are on, as in the check it replaces.

.. code-block:: diff

   -    if (value != expected_buffer_hits)
   -      fail($sformatf("PROMOTIONS %0d, model %0d", value, expected_buffer_hits));
   +    if (value != stride_promotions)
   +      fail($sformatf("PROMOTIONS %0d, model %0d", value, stride_promotions));

Lines 2228 to 2229. Prefetch walks are compared with the model's walks, which equal its fills in the existing cases.

.. code-block:: diff

   -    if (count_walks_prefetch != expected_fills)
   -      fail($sformatf("%0d prefetch walks, model %0d", count_walks_prefetch, expected_fills));
   +    if (count_walks_prefetch != stride_prefetch_walks)
   +      fail($sformatf("%0d prefetch walks, model %0d", count_walks_prefetch, stride_prefetch_walks));

Lines 2246 to 2248. The same comparison after every table index was trained.

.. code-block:: diff

   -    if (count_walks_prefetch != stride_fills)
   -      fail($sformatf("%0d prefetch walks after training every index, model %0d", count_walks_prefetch, stride_fills));
   +    if (count_walks_prefetch != stride_prefetch_walks)
   +      fail($sformatf("%0d prefetch walks after training every index, model %0d", count_walks_prefetch,
   +                     stride_prefetch_walks));

Line 2256. The model is reset in one call, which also empties its main-array list.

.. code-block:: diff

   -    stride_model.reset();
   -    stride_buffer.reset();
   -    stride_fills = 0;
   +    reset_stride_model();

Lines 2270 to 2271. The stride run ends with the PROMOTE_EN cases and a counter check.

.. code-block:: diff

   +    check_promote_enable();
   +    check_counters("after the PROMOTE_EN cases");

Line 2335. A flush also empties the model's main-array list.

.. code-block:: diff

   -    stride_buffer.flush();
   +    flush_stride_model();

Line 2423. The model is reset in one call after each short core reset.

.. code-block:: diff

   -      stride_model.reset();
   -      stride_buffer.reset();
   -      stride_fills = 0;
   +      reset_stride_model();

Lines 2434 to 2789. The PROMOTE_EN cases of the stride run. ``check_array_counts`` compares the moves of HITS_MAIN, HITS_BUFFER, PROMOTIONS, INSTALLS and FILLS with the model. ``measure_write_landing`` clears LOOKUPS while port 1 issues a hit in each cycle, which gives the cycle in which an APB write is performed. ``promote_trial`` writes PROMOTE_EN while a buffer hit passes S3 near that cycle, requires the old outcome up to the cycle of the write and the new one after it, allows either in between, and checks that the counters and the page's place agree with the outcome taken. ``stride_pair`` hits one page in consecutive cycles, of which only the first trains. ``check_promote_enable`` runs buffer hits with the bit at 0, a burst from both ports, setting the bit again, the pair at threshold 3, sixteen trials that clear and set the bit, and a flush write that clears and then sets it.

.. code-block:: diff

   +  // array counters
   +
   +  typedef struct {
   +    longint hits_main;
   +    longint hits_buffer;
   +    longint promotions;
   +    longint installs;
   +    longint fills;
   +  } array_counts_t;
   +
   +  task automatic read_array_counts(output array_counts_t counts);
   +    read_counter(REG_HITS_MAIN, counts.hits_main);
   +    read_counter(REG_HITS_BUFFER, counts.hits_buffer);
   +    read_counter(REG_PROMOTIONS, counts.promotions);
   +    read_counter(REG_INSTALLS, counts.installs);
   +    read_counter(REG_FILLS, counts.fills);
   +  endtask
   +
   +  function automatic array_counts_t model_counts();
   +    array_counts_t counts;
   +    counts.hits_main = stride_main_hits;
   +    counts.hits_buffer = stride_buffer_hits;
   +    counts.promotions = stride_promotions;
   +    counts.installs = stride_misses;
   +    counts.fills = stride_fills;
   +    return counts;
   +  endfunction
   +
   +  // Compare how far the counters moved with how far the model moved since the two snapshots
   +  task automatic check_array_counts(string what, array_counts_t design_start, array_counts_t model_start);
   +    array_counts_t design_now;
   +    array_counts_t model_now = model_counts();
   +    read_array_counts(design_now);
   +    if (design_now.hits_main - design_start.hits_main != model_now.hits_main - model_start.hits_main)
   +      fail($sformatf("%s: HITS_MAIN moved by %0d, model %0d", what, design_now.hits_main - design_start.hits_main,
   +                     model_now.hits_main - model_start.hits_main));
   +    if (design_now.hits_buffer - design_start.hits_buffer != model_now.hits_buffer - model_start.hits_buffer)
   +      fail($sformatf("%s: HITS_BUFFER moved by %0d, model %0d", what, design_now.hits_buffer - design_start.hits_buffer,
   +                     model_now.hits_buffer - model_start.hits_buffer));
   +    if (design_now.promotions - design_start.promotions != model_now.promotions - model_start.promotions)
   +      fail($sformatf("%s: PROMOTIONS moved by %0d, model %0d", what, design_now.promotions - design_start.promotions,
   +                     model_now.promotions - model_start.promotions));
   +    if (design_now.installs - design_start.installs != model_now.installs - model_start.installs)
   +      fail($sformatf("%s: INSTALLS moved by %0d, model %0d", what, design_now.installs - design_start.installs,
   +                     model_now.installs - model_start.installs));
   +    if (design_now.fills - design_start.fills != model_now.fills - model_start.fills)
   +      fail($sformatf("%s: FILLS moved by %0d, model %0d", what, design_now.fills - design_start.fills,
   +                     model_now.fills - model_start.fills));
   +    $display("[%0t] %s: HITS_MAIN +%0d, HITS_BUFFER +%0d, PROMOTIONS +%0d, INSTALLS +%0d, FILLS +%0d", $realtime, what,
   +             design_now.hits_main - design_start.hits_main, design_now.hits_buffer - design_start.hits_buffer,
   +             design_now.promotions - design_start.promotions, design_now.installs - design_start.installs,
   +             design_now.fills - design_start.fills);
   +  endtask
   +
   +  // PROMOTE_EN
   +
   +  // Cycles from the start of an APB access to the core cycle in which it is
   +  // performed, as a range when the lookups that measured it left gaps
   +  int landing_low = 0;
   +  int landing_high = 0;
   +
   +  // Clear LOOKUPS while port 1 issues main hits. The count that is left
   +  // starts at the lookup issued in the cycle of the write.
   +  task automatic measure_write_landing();
   +    longint start;
   +    longint counted;
   +    int first;
   +    issue_cycles.delete();
   +    collect_issue = 1;
   +    traffic_mode[1] = TRAFFIC_HITS;
   +    wait_cycles(20);
   +    apb_write(REG_LOOKUPS, 32'h0);
   +    start = apb_start_cycle;
   +    wait_cycles(20);
   +    traffic_mode[1] = TRAFFIC_OFF;
   +    wait_quiet(16);
   +    collect_issue = 0;
   +    read_counter(REG_LOOKUPS, counted);
   +    count_lookups = counted;
   +    stride_main_hits += issue_cycles.size();
   +    issue_cycles.sort();
   +    first = issue_cycles.size() - int'(counted);
   +    if (first <= 0 || first >= issue_cycles.size()) begin
   +      fail($sformatf("LOOKUPS reads %0d after a clear amid %0d lookups", counted, issue_cycles.size()));
   +      return;
   +    end
   +    landing_low = int'(issue_cycles[first - 1] + 1 - start);
   +    landing_high = int'(issue_cycles[first] - start);
   +    $display("[%0t] an APB write is performed %0d to %0d cycles after the access starts", $realtime, landing_low,
   +             landing_high);
   +  endtask
   +
   +  // Write PROMOTE_EN while a buffer hit to page passes S3 near the cycle in
   +  // which the write is performed, with port 1 issuing main hits throughout.
   +  // With offset below 0 the lookup comes after the write has completed.
   +  task automatic promote_trial(logic [36:0] page, bit enable, int offset);
   +    logic [31:0] written = enable ? CTRL_RESET : CTRL_PF_EN;
   +    bit promotes_before = ctrl_promotes(shadow_ctrl);
   +    bit promotes_after = ctrl_promotes(ctrl_written(written));
   +    longint previous_start;
   +    longint start;
   +    longint lookups_before;
   +    longint background;
   +    longint stage3;
   +    int expected;
   +    int id;
   +    bit promoted;
   +    string outcome;
   +    lookup_response_t response;
   +    array_counts_t design_before;
   +    array_counts_t design_after;
   +    array_counts_t model_before;
   +
   +    if (!stride_buffer.holds(page) || stride_main.exists(page))
   +      fail($sformatf("trial page %h is not in the buffer alone", page));
   +    read_array_counts(design_before);
   +    lookups_before = count_lookups;
   +    traffic_mode[1] = TRAFFIC_HITS;
   +    wait_cycles(20);
   +
   +    // write the bit and look the page up around the cycle that performs the write
   +    previous_start = apb_start_cycle;
   +    fork
   +      apb_write(REG_CTRL, written);
   +      if (offset >= 0) begin
   +        wait (apb_start_cycle != previous_start);
   +        queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN),
   +                     apb_start_cycle + offset, id);
   +      end
   +    join
   +    start = apb_start_cycle;
   +    if (offset < 0)
   +      queue_lookup(0, page, VMID_MAIN, ASID_MAIN, legal_access(page, VMID_MAIN, ASID_MAIN), 0, id);
   +    expect_status[id] = STATUS_HIT;
   +    wait_result(id, response);
   +    traffic_mode[1] = TRAFFIC_OFF;
   +    wait_quiet(32);
   +
   +    // A lookup whose S3 cycle is the cycle of the write still reads the old value.
   +    stage3 = result_cycle[id] - 1 - start;
   +    if (stage3 <= landing_low)
   +      expected = promotes_before;
   +    else if (stage3 > landing_high)
   +      expected = promotes_after;
   +    else
   +      expected = -1;
   +
   +    // the hit and the counters agree on one outcome
   +    read_array_counts(design_after);
   +    background = count_lookups - lookups_before - 1;
   +    promoted = design_after.promotions != design_before.promotions;
   +    if (design_after.promotions - design_before.promotions > 1)
   +      fail($sformatf("one buffer hit gave %0d promotions", design_after.promotions - design_before.promotions));
   +    if (design_after.hits_buffer - design_before.hits_buffer != 1)
   +      fail($sformatf("buffer hit in the write window moved HITS_BUFFER by %0d",
   +                     design_after.hits_buffer - design_before.hits_buffer));
   +    if (design_after.hits_main - design_before.hits_main != background)
   +      fail($sformatf("HITS_MAIN moved by %0d for %0d main hits", design_after.hits_main - design_before.hits_main,
   +                     background));
   +    if (design_after.installs != design_before.installs)
   +      fail("INSTALLS moved in the write window");
   +    if (expected >= 0 && promoted != expected)
   +      fail($sformatf("buffer hit in S3 %0d cycles after a write of PROMOTE_EN %0d started (performed at %0d to %0d) %s",
   +                     stage3, enable, landing_low, landing_high, promoted ? "was promoted" : "was not promoted"));
   +
   +    // follow the outcome in the model
   +    stride_main_hits += background;
   +    stride_buffer_hits++;
   +    if (promoted) begin
   +      stride_buffer.promote(page);
   +      stride_main[page] = 1;
   +      stride_promotions++;
   +    end
   +    note_event(0, page, 1, 2'(shadow_pf_threshold));
   +    outcome = expected < 0 ? "either outcome allowed" : "as required";
   +    $display("[%0t] PROMOTE_EN to %0d, buffer hit in S3 %0d cycles after the write started: %s, %s", $realtime,
   +             enable, stage3, promoted ? "promoted" : "not promoted", outcome);
   +
   +    // The page must now be where the outcome put it, and a hit with the new value decides from here.
   +    model_before = model_counts();
   +    read_array_counts(design_before);
   +    stride_lookup(0, page, 1, 2'(shadow_pf_threshold));
   +    stride_lookup(0, page, 1, 2'(shadow_pf_threshold));
   +    check_array_counts("two lookups after the trial", design_before, model_before);
   +  endtask
   +
   +  // Hit one buffer page in consecutive cycles. The second lookup is a
   +  // duplicate of the one just ahead, so only the first trains.
   +  task automatic stride_pair(int port, logic [36:0] vpn, bit [1:0] threshold);
   +    longint buffer_before;
   +    longint buffer_after;
   +    longint now;
   +    int first;
   +    int second;
   +    lookup_response_t response;
   +    bit promotes = ctrl_promotes(shadow_ctrl);
   +    if (!stride_buffer.holds(vpn) || stride_main.exists(vpn))
   +      fail($sformatf("pair page %h is not in the buffer alone", vpn));
   +    read_counter(REG_HITS_BUFFER, buffer_before);
   +    @(negedge clk);
   +    now = cycle;
   +    queue_lookup(port, vpn, VMID_MAIN, ASID_MAIN, legal_access(vpn, VMID_MAIN, ASID_MAIN), now + 1, first);
   +    expect_status[first] = STATUS_HIT;
   +    queue_lookup(port, vpn, VMID_MAIN, ASID_MAIN, legal_access(vpn, VMID_MAIN, ASID_MAIN), now + 2, second);
   +    expect_status[second] = STATUS_HIT;
   +    wait_result(second, response);
   +    wait_result(first, response);
   +    if (result_cycle[second] != result_cycle[first] + 1)
   +      fail("the two lookups of a pair did not issue in consecutive cycles");
   +    wait_quiet(32);
   +    note_buffer_hit(vpn);
   +    note_event(port, vpn, 1, threshold);
   +
   +    // Behind a pending promotion the second may be answered from the promotion queue, which counts as no hit.
   +    read_counter(REG_HITS_BUFFER, buffer_after);
   +    if (buffer_after - buffer_before != 2 && !(promotes && buffer_after - buffer_before == 1))
   +      fail($sformatf("two hits to one buffer page moved HITS_BUFFER by %0d", buffer_after - buffer_before));
   +    stride_buffer_hits += buffer_after - buffer_before - 1;
   +  endtask
   +
   +  task automatic check_promote_enable();
   +    logic [36:0] page [4];
   +    logic [36:0] stream;
   +    array_counts_t design_start;
   +    array_counts_t model_start;
   +    array_counts_t design_before;
   +    array_counts_t model_before;
   +    longint now;
   +    int id;
   +
   +    apb_write(REG_PF_THRESHOLD, 0);
   +    model_start = model_counts();
   +    read_array_counts(design_start);
   +
   +    // buffer hits with promotion off
   +    apb_write(REG_CTRL, CTRL_PF_EN);
   +    apb_expect(REG_CTRL, CTRL_PF_EN, "CTRL with PROMOTE_EN cleared");
   +    model_before = model_counts();
   +    read_array_counts(design_before);
   +    for (int index = 0; index < 4; index++) begin
   +      page[index] = 37'h0_7600_0000 + 37'(index * 32'h2_0000) + 37'(index);
   +      predict_page(page[index]);
   +    end
   +    for (int round = 0; round < 3; round++)
   +      foreach (page[index])
   +        stride_lookup(round % 2, page[index], 1, 0);
   +    check_array_counts("three rounds of hits on four buffer pages with PROMOTE_EN at 0", design_before,
   +                       model_before);
   +
   +    // burst on one buffer page from both ports
   +    // Single lookups of the page on each port first clear both strides, so
   +    // none of the burst's events can train or predict, whichever are taken.
   +    model_before = model_counts();
   +    read_array_counts(design_before);
   +    stride_lookup(0, page[0], 1, 0);
   +    stride_lookup(1, page[0], 1, 0);
   +    @(negedge clk);
   +    now = cycle;
   +    for (int index = 0; index < 8; index++) begin
   +      queue_lookup(index % 2, page[0], VMID_MAIN, ASID_MAIN, legal_access(page[0], VMID_MAIN, ASID_MAIN),
   +                   now + 1 + index / 2, id);
   +      expect_status[id] = STATUS_HIT;
   +    end
   +    wait_quiet(32);
   +    for (int index = 0; index < 8; index++) begin
   +      if (stride_main.exists(page[0])) begin
   +        stride_main_hits++;
   +      end else begin
   +        note_buffer_hit(page[0]);
   +        note_event(index % 2, page[0], 1, 0);
   +      end
   +    end
   +    check_array_counts("a burst of eight hits on one buffer page", design_before, model_before);
   +
   +    // set the bit again
   +    // Hits made while it was 0 stay unpromoted up to the next hit.
   +    apb_write(REG_CTRL, CTRL_RESET);
   +    model_before = model_counts();
   +    read_array_counts(design_before);
   +    wait_cycles(64);
   +    check_array_counts("PROMOTE_EN set again with four pages in the buffer", design_before, model_before);
   +    model_before = model_counts();
   +    read_array_counts(design_before);
   +    stride_lookup(0, page[1], 1, 0);
   +    stride_lookup(0, page[1], 1, 0);
   +    check_array_counts("two lookups of a buffer page after PROMOTE_EN was set again", design_before, model_before);
   +
   +    // pair of hits with the bit at 0
   +    // The pair trains once, so the jump below lowers the entry of 48 and the
   +    // stride of 48 after it predicts nothing at threshold 3. A second event
   +    // would clear the history, keep the entry and predict the last page.
   +    apb_write(REG_CTRL, CTRL_PF_EN);
   +    apb_write(REG_PF_THRESHOLD, 3);
   +    stream = 37'h0_7C00_0000;
   +    for (int step = 0; !stride_buffer.holds(stream); step++) begin
   +      if (step > 12) begin
   +        fail("stride of 48 did not prefetch at threshold 3");
   +        break;
   +      end
   +      stride_lookup(0, stream, 1, 3);
   +      stream = stream + 48;
   +    end
   +    if (stride_model.entry_conf[48] != 3 || stride_model.entry_next[48] != 48)
   +      fail("table entry of 48 not at confidence 3 before the pair");
   +    stride_pair(0, stream, 3);
   +    stride_lookup(0, stream + 1000, 1, 3);
   +    stride_lookup(0, stream + 1048, 1, 3);
   +    if (stride_buffer.holds(stream + 1096))
   +      fail("model predicts the page after the jump, so the pair goes untested");
   +    stride_lookup(0, stream + 1096, 1, 3);
   +    apb_write(REG_PF_THRESHOLD, 0);
   +    $display("[%0t] two hits to one buffer page in consecutive cycles trained once", $realtime);
   +
   +    // main pages for the hits on port 1
   +    apb_write(REG_CTRL, CTRL_RESET);
   +    for (int index = 0; index < 8; index++)
   +      stride_lookup(1, 37'h0_7A00_00F0 + 37'(index * 32'h1_0001), 1, 0);
   +    warm_pages[1].delete();
   +    for (int index = 0; index < 8; index++)
   +      warm_pages[1].push_back(make_lookup(37'h0_7A00_00F0 + 37'(index * 32'h1_0001), VMID_MAIN, ASID_MAIN, 4'b0));
   +
   +    // clear and set the bit around buffer hits
   +    measure_write_landing();
   +    for (int trial = 0; trial < 16; trial++) begin
   +      logic [36:0] target = 37'h0_7B00_0000 + 37'(trial * 32'h2_0000) + 37'(trial);
   +      int offset = trial % 8 == 7 ? -1 : landing_low - 6 + trial % 8;
   +      apb_write(REG_CTRL, trial < 8 ? CTRL_RESET : CTRL_PF_EN);
   +      predict_page(target);
   +      promote_trial(target, trial >= 8, offset);
   +    end
   +
   +    // flush write that clears the bit
   +    // Hits on fills after the flush stay in the buffer.
   +    apb_write(REG_CTRL, CTRL_RESET);
   +    stream = 37'h0_7D00_0000;
   +    predict_page(stream);
   +    model_before = model_counts();
   +    read_array_counts(design_before);
   +    flush_with(CTRL_PF_EN);
   +    flush_stride_model();
   +    stride_lookup(0, stream, 1, 0);
   +    stride_lookup(1, page[2], 1, 0);
   +    predict_page(stream + 37'h2_0001);
   +    stride_lookup(0, stream + 37'h2_0001, 1, 0);
   +    stride_lookup(1, stream + 37'h2_0001, 1, 0);
   +    check_array_counts("a flush that cleared PROMOTE_EN and hits on a later fill", design_before, model_before);
   +    flush_with(CTRL_RESET);
   +    flush_stride_model();
   +    apb_expect(REG_CTRL, CTRL_RESET, "CTRL after a flush that set PROMOTE_EN");
   +
   +    check_array_counts("the PROMOTE_EN cases", design_start, model_start);
   +    if (count_walks_prefetch != stride_prefetch_walks)
   +      fail($sformatf("%0d prefetch walks, model %0d", count_walks_prefetch, stride_prefetch_walks));
   +    apb_write(REG_PF_THRESHOLD, 2);
   +  endtask
   +

Lines 2897 to 2902. apb_core_reset writes PROMOTE_EN alone and every CTRL bit but FLUSH and PARITY_INJECT, and reads them back. Under the define CTRL[1] reads 0 and the undefined bits are ignored. CTRL is then restored to its reset value.

.. code-block:: diff

   -    apb_write(REG_CTRL, 1);
   +    apb_write(REG_CTRL, CTRL_PROMOTE_EN);
   +    apb_expect(REG_CTRL, ctrl_written(CTRL_PROMOTE_EN), "CTRL with PROMOTE_EN alone written");
   +    apb_write(REG_CTRL, ~(CTRL_FLUSH | CTRL_PARITY_INJECT));
   +    apb_expect(REG_CTRL, ctrl_written(~(CTRL_FLUSH | CTRL_PARITY_INJECT)),
   +               "CTRL with all bits but FLUSH and PARITY_INJECT written");
   +    apb_write(REG_CTRL, CTRL_RESET);

Line 3305. The flush run injects parity with prefetch off and PROMOTE_EN kept.

.. code-block:: diff

   -    apb_write(REG_CTRL, 32'h10);
   +    apb_write(REG_CTRL, CTRL_PREFETCH_OFF | CTRL_PARITY_INJECT);

Line 3309. The expected CTRL value after the install follows.

.. code-block:: diff

   -    apb_expect(REG_CTRL, 0, "PARITY_INJECT clears after an install");
   +    apb_expect(REG_CTRL, CTRL_PREFETCH_OFF, "PARITY_INJECT clears after an install");

Line 3318. CTRL goes back to its reset value.

.. code-block:: diff

   -    apb_write(REG_CTRL, 1);
   +    apb_write(REG_CTRL, CTRL_RESET);

Line 3323. Prefetch off for the 1,024 installs, with PROMOTE_EN kept.

.. code-block:: diff

   -    apb_write(REG_CTRL, 0);
   +    apb_write(REG_CTRL, CTRL_PREFETCH_OFF);

Line 3348. CTRL goes back to its reset value.

.. code-block:: diff

   -    apb_write(REG_CTRL, 1);
   +    apb_write(REG_CTRL, CTRL_RESET);

Line 3464. Parity injection in traffic keeps PROMOTE_EN.

.. code-block:: diff

   -    apb_write(REG_CTRL, 32'h11);
   +    apb_write(REG_CTRL, CTRL_RESET | CTRL_PARITY_INJECT);

Line 3469. CTRL goes back to its reset value.

.. code-block:: diff

   -    apb_write(REG_CTRL, 32'h1);
   +    apb_write(REG_CTRL, CTRL_RESET);

Lines 3492 to 3495. The gate run starts with the main-array set cases and then runs the gate cases as before, on the same reset.

.. code-block:: diff

   -      "gate": test_gate();
   +      "gate": begin
   +        test_main_sets();
   +        test_gate();
   +      end

A later change of ``tb/stlb_tb.sv``, the plusarg ``+promote_en`` of the workload test, is listed in
``runs/r37-promote-off-power.rst``.
