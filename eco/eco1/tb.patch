--- a/tb/bfw_tb.sv
+++ b/tb/bfw_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
   localparam logic [11:0] REG_LAST_JOB = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h4246_5701;
+  localparam logic [31:0] ID_VALUE = 32'h4246_5702;
 
   // Interrupt bits
   localparam logic [31:0] IRQ_DONE = 32'h1;
@@ -335,6 +335,7 @@
   int jobs_streaming = 0;
   longint job_first_beat [64];
   longint job_last_beat [64];
+  realtime job_end_at = 0.0;
 
   task automatic expect_job(input int c, input logic [4:0] tag);
     if (expect_tail - expect_head == 64)
@@ -369,6 +370,7 @@
     expect_beat++;
     if (expect_beat == beats) begin
       job_last_beat[expect_head % 64] = cycle;
+      job_end_at = $realtime;
       expect_beat = 0;
       expect_head++;
       jobs_done++;
@@ -407,12 +409,14 @@
       rst_seen <= 1'b1;
   end
 
-  // Weight buffer: always ready, held off, or random by seed
+  // Weight buffer: always ready, held off, random by seed, or held on each job's last beat
   localparam int READY_HIGH = 0;
   localparam int READY_LOW = 1;
   localparam int READY_RANDOM = 2;
   localparam int READY_STALL = 3;
+  localparam int READY_LAST = 4;
   int ready_mode = READY_HIGH;
+  logic release_last = 1'b0;
 
   always @(posedge clk) begin
     #(CLK_SKEW);
@@ -420,6 +424,9 @@
       wt_ready = 1'b1;
     else if (ready_mode == READY_LOW)
       wt_ready = 1'b0;
+    else if (ready_mode == READY_LAST)
+      wt_ready = release_last || expect_head == expect_tail
+                 || expect_beat != case_beats(expect_case[expect_head % 64]) - 1;
     else begin
       ready_rng_state = ready_rng_state ^ (ready_rng_state << 13);
       ready_rng_state = ready_rng_state ^ (ready_rng_state >> 17);
@@ -488,6 +495,13 @@
     hresetn_before <= hresetn;
   end
 
+  // hclk edge that took the latest transfer to the dut
+  realtime taken_at = 0.0;
+
+  always @(posedge hclk)
+    if (hsel && hready && htrans[1])
+      taken_at = $realtime;
+
   //--------------------------------------------------------------------------------------------
   // AHB-Lite master
 
@@ -737,7 +751,11 @@
 
   logic [31:0] owned_tags = '0;
   int gap_cycles = 64;
-  int jobs_done_at_reset = 0;
+
+  // Jobs done before the count last restarted (rst_n or a clear). Jobs that end while a clear
+  // crosses may fall on either side of it, so they stay undecided until LAST_JOB is read.
+  int count_base = 0;
+  int count_undecided = 0;
 
   task automatic set_tag_enable(input logic [31:0] tags);
     reg_write(REG_TAG_ENABLE, tags);
@@ -758,8 +776,37 @@
     reg_write(REG_CREDIT, credits);
   endtask
 
+  task automatic take_count(input logic [31:0] data, input string what);
+    int count;
+    count = int'(data[31:16]);
+    if (count > jobs_done - count_base || count < jobs_done - count_base - count_undecided)
+      bench_fail($sformatf("%s: LAST_JOB %h counts %0d jobs, expected %0d to %0d", what, data, count,
+                           jobs_done - count_base - count_undecided, jobs_done - count_base));
+    count_base = jobs_done - count;
+    count_undecided = 0;
+  endtask
+
   task automatic check_last_job(input logic [4:0] tag, input string what);
-    reg_expect(REG_LAST_JOB, last_job_word(jobs_done - jobs_done_at_reset, 1'b0, 0, tag), what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    expected = last_job_word(jobs_done - count_base, 1'b0, 0, tag);
+    reg_read(REG_LAST_JOB, data);
+    if (data[15:0] != expected[15:0])
+      bench_fail($sformatf("%s: register %h reads %h, expected %h", what, REG_LAST_JOB, data, expected));
+    take_count(data, what);
+  endtask
+
+  // Bytes 2 and 3 of LAST_JOB clear the count, bytes 0 and 1 are read-only
+  task automatic write_last_job(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
+                                input string what);
+    int done_before;
+    logic [31:0] unused;
+    done_before = jobs_done;
+    ahb_transfer(addr, 1'b1, size, wdata, OKAY, what, unused);
+    if ((lane_mask(addr, size) & 32'hffff_0000) != 0) begin
+      count_base = done_before;
+      count_undecided = jobs_done - done_before;
+    end
   endtask
 
   // Checks an errored job's report; allowed_causes has bit n set for cause n
@@ -769,10 +816,10 @@
     if (!data[1])
       bench_fail($sformatf("%s: IRQ_STATUS %h has no job error", what, data));
     reg_read(REG_LAST_JOB, data);
-    if (data[4:0] != tag || !data[8] || !allowed_causes[5'(data[10:9])] || data[31:16] != 16'(jobs_done - jobs_done_at_reset)
-        || data[15:11] != 0 || data[7:5] != 0)
-      bench_fail($sformatf("%s: LAST_JOB %h, expected tag %0d, error, cause in %b, %0d jobs", what, data, tag,
-                           allowed_causes[3:0], jobs_done - jobs_done_at_reset));
+    if (data[4:0] != tag || !data[8] || !allowed_causes[5'(data[10:9])] || data[15:11] != 0 || data[7:5] != 0)
+      bench_fail($sformatf("%s: LAST_JOB %h, expected tag %0d, error, cause in %b", what, data, tag,
+                           allowed_causes[3:0]));
+    take_count(data, what);
     reg_write(REG_IRQ_STATUS, IRQ_ERROR);
   endtask
 
@@ -974,7 +1021,8 @@
     rst_n = 1'b0;
     owned_tags = '0;
     gap_cycles = 64;
-    jobs_done_at_reset = jobs_done;
+    count_base = jobs_done;
+    count_undecided = 0;
   endtask
 
   task automatic check_reset_values(input string what);
@@ -1145,11 +1193,15 @@
   endtask
 
   //--------------------------------------------------------------------------------------------
-  // ready: random wt_ready with a full job and a tiny_case one
+  // ready: random wt_ready with a full job and a tiny_case one, and LAST_JOB writes meanwhile
+
+  localparam logic [11:0] LAST_JOB_OFFSET [7] = '{12'd0, 12'd2, 12'd2, 12'd3, 12'd0, 12'd1, 12'd0};
+  localparam logic [2:0] LAST_JOB_SIZE [7] = '{WORD, HALF, BYTE, BYTE, HALF, BYTE, BYTE};
 
   task automatic test_ready();
     int full;
     int tiny_case;
+    int writes;
     watchdog_cycles = 60000;
     load_case("full2", full);
     load_case("tiny", tiny_case);
@@ -1175,6 +1227,17 @@
       begin
         wait (jobs_begun >= 1);
         program_job(tiny_case);
+
+        // LAST_JOB writes of every size while the weights stream
+        wait (jobs_streaming >= 1);
+        writes = 0;
+        while (jobs_done < 2) begin
+          clk_wait(10 + random_below(60));
+          write_last_job(REG_LAST_JOB + LAST_JOB_OFFSET[writes % 7], LAST_JOB_SIZE[writes % 7], random32(),
+                         "LAST_JOB write while jobs run");
+          writes++;
+        end
+        $display("bfw_tb: %0d LAST_JOB writes while the weights streamed", writes);
       end
     join
     wait_all_done();
@@ -1183,6 +1246,102 @@
   endtask
 
   //--------------------------------------------------------------------------------------------
+  // Register write against a job end
+
+  // The last weight beat is taken a chosen number of clk edges after the write's address phase is
+  // driven. The write is a LAST_JOB clear or an IRQ_STATUS clear of the done bit, and a job that ends
+  // in the cycle of either write, or later, is kept (count 1, done bit set). The bench cannot see that
+  // cycle, so it takes the write to act at a fixed delay after its address phase, the same for both
+  // registers, and requires that one delay explains every outcome. A kept job that ended within one
+  // clk period of the latest lost one met the write in its own cycle.
+  localparam int RACE_EDGES = 14;
+  localparam int RACE_ROUNDS = 6;
+  localparam int RACES = 2 * (RACE_EDGES + 2 * RACE_ROUNDS);
+
+  realtime race_delay [RACES];
+  logic race_kept [RACES];
+  logic race_clear [RACES];
+  int race_total = 0;
+
+  task automatic race_job_end(input int c, input logic clear, input int edges);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic kept;
+    int size_pick;
+    if (race_total == RACES)
+      bench_fail("race record is full");
+    wait_gap();
+    expect_job(c, case_tag(c));
+    send_job(c, case_tag(c), 0, 0, 1'b0);
+    wait (wt_valid && wt_last);
+    hclk_wait(1 + random_below(8));
+
+    // LAST_JOB clears of every size that reaches the count
+    size_pick = race_total % 4;
+    fork
+      if (clear)
+        write_last_job(REG_LAST_JOB + ((size_pick == 0) ? 12'd0 : (size_pick == 3) ? 12'd3 : 12'd2),
+                       (size_pick == 0) ? WORD : (size_pick == 1) ? HALF : BYTE, random32(),
+                       "LAST_JOB clear against a job end");
+      else
+        ahb_transfer(REG_IRQ_STATUS, 1'b1, WORD, IRQ_DONE, OKAY, "IRQ_STATUS clear against a job end", data);
+      begin
+        repeat (edges) @(posedge clk);
+        release_last = 1'b1;
+        wait (expect_head == expect_tail);
+        release_last = 1'b0;
+      end
+    join
+    race_delay[race_total] = job_end_at - taken_at;
+    clk_wait(4);
+
+    if (clear) begin
+      expected = last_job_word(0, 1'b0, 0, case_tag(c));
+      reg_read(REG_LAST_JOB, data);
+      if (data[15:0] != expected[15:0] || data[31:16] > 1)
+        bench_fail($sformatf("LAST_JOB clear against a job end: LAST_JOB %h, expected count 0 or 1, tag %0d", data,
+                             case_tag(c)));
+      take_count(data, "LAST_JOB clear against a job end");
+      kept = data[16];
+    end else begin
+      reg_read(REG_IRQ_STATUS, data);
+      if ((data & ~IRQ_DONE) != 0)
+        bench_fail($sformatf("IRQ_STATUS clear against a job end: IRQ_STATUS %h", data));
+      check_last_job(case_tag(c), "IRQ_STATUS clear against a job end");
+      kept = data[0];
+    end
+    reg_write(REG_IRQ_STATUS, IRQ_DONE);
+    race_kept[race_total] = kept;
+    race_clear[race_total] = clear;
+    race_total++;
+  endtask
+
+  task automatic race_summary();
+    realtime lost_latest;
+    realtime kept_earliest;
+    int met [2];
+    lost_latest = -1.0e9;
+    kept_earliest = 1.0e9;
+    for (int i = 0; i < race_total; i++) begin
+      if (race_kept[i] && race_delay[i] < kept_earliest)
+        kept_earliest = race_delay[i];
+      if (!race_kept[i] && race_delay[i] > lost_latest)
+        lost_latest = race_delay[i];
+    end
+    if (lost_latest >= kept_earliest)
+      bench_fail($sformatf("job kept when it ended %0.3f ns after a write's address phase, lost at %0.3f ns",
+                           kept_earliest, lost_latest));
+    met = '{0, 0};
+    for (int i = 0; i < race_total; i++)
+      if (race_kept[i] && race_delay[i] <= lost_latest + period_ns)
+        met[race_clear[i]]++;
+    $display("bfw_tb: job ends in the cycle of the write: %0d LAST_JOB clears (count 1), %0d IRQ_STATUS clears",
+             met[1], met[0]);
+    if (met[1] == 0 || met[0] == 0)
+      bench_fail("the job end sweep never met a write in its own cycle");
+  endtask
+
+  //--------------------------------------------------------------------------------------------
   // config: the next job set up while one runs, back-to-back snapshots, CREDIT write racing a start
 
   task automatic test_config();
@@ -1192,7 +1351,8 @@
     int offsets [4] = '{-16, -12, -8, -4};
     logic [31:0] data;
     longint race_beat;
-    watchdog_cycles = 60000;
+    int kept_from;
+    watchdog_cycles = 100000;
     load_case("mid_b", first);
     load_case("mid_a", second);
     load_case("tiny", tiny_case);
@@ -1286,6 +1446,30 @@
       bench_fail($sformatf("weights started %0d cycles after the last snapshot beat, before the closing gap of 1000",
                            job_first_beat[(expect_head - 1) % 64] - race_beat));
     reg_expect(REG_CREDIT, 32'h1, "credits after the job with a long gap");
+
+    // LAST_JOB and IRQ_STATUS clears against the last weight beat, first across the whole write,
+    // then at the fewest edges that kept the job and one less. Each LAST_JOB clear follows a job
+    // that an IRQ_STATUS clear left counted, so a clear that loses to a job end is seen.
+    set_job_gap(16);
+    reg_write(REG_IRQ_STATUS, IRQ_DONE);
+    add_credits(RACES);
+    ready_mode = READY_LAST;
+    kept_from = RACE_EDGES + 1;
+    for (int edges = RACE_EDGES; edges > 0; edges--) begin
+      race_job_end(tiny_case, 1'b0, edges);
+      if (race_kept[race_total - 1])
+        kept_from = edges;
+      race_job_end(tiny_case, 1'b1, edges);
+    end
+    for (int round = 0; round < RACE_ROUNDS; round++) begin
+      for (int edges = kept_from; edges >= kept_from - 1; edges--) begin
+        race_job_end(tiny_case, 1'b0, edges);
+        race_job_end(tiny_case, 1'b1, edges);
+      end
+    end
+    ready_mode = READY_HIGH;
+    race_summary();
+    reg_expect(REG_CREDIT, 32'h1 + 32'(RACES - race_total), "credits after the job end sweep");
   endtask
 
   //--------------------------------------------------------------------------------------------
@@ -1597,6 +1781,14 @@
     ahb_transfer(addr, 1'b0, size, 32'h0, ERROR, {what, " read"}, data);
   endtask
 
+  task automatic ahb_job(input int c);
+    add_credits(1);
+    wait_gap();
+    expect_job(c, case_tag(c));
+    send_job(c, case_tag(c), 0, 0, 1'b0);
+    wait_all_done();
+  endtask
+
   task automatic test_ahb();
     logic [31:0] data;
     logic [31:0] shadow;
@@ -1646,7 +1838,7 @@
 
     // Read-only registers ignore writes of every size
     foreach (REGISTER_ADDR[r]) begin
-      if (REGISTER_ADDR[r] == REG_ID || REGISTER_ADDR[r] == REG_STATUS || REGISTER_ADDR[r] == REG_LAST_JOB) begin
+      if (REGISTER_ADDR[r] == REG_ID || REGISTER_ADDR[r] == REG_STATUS) begin
         ahb_transfer(REGISTER_ADDR[r], 1'b1, WORD, 32'hffff_ffff, OKAY, "read-only word write", data);
         ahb_transfer(REGISTER_ADDR[r] + 12'd1, 1'b1, BYTE, 32'hffff_ffff, OKAY, "read-only byte write", data);
         ahb_transfer(REGISTER_ADDR[r] + 12'd2, 1'b1, HALF, 32'hffff_ffff, OKAY, "read-only halfword write", data);
@@ -1709,6 +1901,43 @@
     reg_expect(REG_IRQ_STATUS, 32'h0, "all events cleared");
     check_irq(1'b0, "all interrupts cleared");
 
+    // LAST_JOB writes to byte 2 or 3 clear the count and keep the other fields
+    write_last_job(REG_LAST_JOB + 12'd2, BYTE, 32'hffff_ffff, "LAST_JOB byte 2 write");
+    reg_expect(REG_LAST_JOB, last_job_word(0, 1'b0, 0, case_tag(tiny_case)), "count cleared by a byte 2 write");
+    ahb_job(tiny_case);
+    write_last_job(REG_LAST_JOB + 12'd3, BYTE, 32'h0100_0000, "LAST_JOB byte 3 write");
+    reg_expect(REG_LAST_JOB, last_job_word(0, 1'b0, 0, case_tag(tiny_case)), "count cleared by a byte 3 write");
+    ahb_job(tiny_case);
+    ahb_job(tiny_case);
+    write_last_job(REG_LAST_JOB + 12'd2, HALF, 32'h5a5a_a5a5, "LAST_JOB upper halfword write");
+    reg_expect(REG_LAST_JOB, last_job_word(0, 1'b0, 0, case_tag(tiny_case)), "count cleared by a halfword write");
+    write_last_job(REG_LAST_JOB, WORD, 32'h0, "LAST_JOB word write");
+    reg_expect(REG_LAST_JOB, last_job_word(0, 1'b0, 0, case_tag(tiny_case)), "count cleared twice");
+    ahb_job(tiny_case);
+    ahb_job(tiny_case);
+    check_last_job(case_tag(tiny_case), "LAST_JOB counting again after clears");
+
+    // With an error shown, writes to bytes 0 and 1 change nothing and a word write clears only the count
+    add_credits(1);
+    program_job(wide);
+    wait_gap();
+    send_snapshot(wide, 0, case_tag(wide), BURST_SINGLE, 0);
+    wait_close();
+    check_failed_job(case_tag(wide), 1 << CAUSE_BURST, "one-beat burst before LAST_JOB writes");
+    for (int offset = 0; offset < 2; offset++)
+      write_last_job(REG_LAST_JOB + 12'(offset), BYTE, 32'hffff_ffff, "LAST_JOB low byte write");
+    write_last_job(REG_LAST_JOB, HALF, 32'hffff_ffff, "LAST_JOB low halfword write");
+    reg_expect(REG_LAST_JOB, last_job_word(2, 1'b1, CAUSE_BURST, case_tag(wide)), "LAST_JOB after low writes");
+    ahb_transfer(REG_LAST_JOB + 12'd1, 1'b1, HALF, 32'hffff_ffff, ERROR, "misaligned LAST_JOB halfword write", data);
+    ahb_transfer(REG_LAST_JOB + 12'd2, 1'b1, WORD, 32'hffff_ffff, ERROR, "misaligned LAST_JOB word write", data);
+    ahb_transfer(REG_LAST_JOB, 1'b1, 3'd3, 32'hffff_ffff, ERROR, "oversize LAST_JOB write", data);
+    reg_expect(REG_LAST_JOB, last_job_word(2, 1'b1, CAUSE_BURST, case_tag(wide)), "LAST_JOB after ERROR responses");
+    write_last_job(REG_LAST_JOB, WORD, 32'hffff_ffff, "LAST_JOB word write");
+    reg_expect(REG_LAST_JOB, last_job_word(0, 1'b1, CAUSE_BURST, case_tag(wide)), "LAST_JOB after a word write");
+    reg_expect(REG_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after LAST_JOB writes");
+    reg_expect(REG_ID, ID_VALUE, "ID after LAST_JOB writes");
+    reg_write(REG_IRQ_STATUS, IRQ_DONE);
+
     // ERROR responses change nothing
     reg_write(REG_JOB_CFG, 32'h0000_1211);
     reg_write(REG_ALPHA, 32'h0000_0777);
@@ -1779,7 +2008,8 @@
     rst_n = 1'b0;
     owned_tags = '0;
     gap_cycles = 64;
-    jobs_done_at_reset = jobs_done;
+    count_base = jobs_done;
+    count_undecided = 0;
     if (cycles > 0) begin
       clk_wait(cycles);
       rst_n = 1'b1;
--- a/tb/bfw_pair_tb.sv
+++ b/tb/bfw_pair_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
   localparam logic [11:0] REG_LAST_JOB = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h4246_5701;
+  localparam logic [31:0] ID_VALUE = 32'h4246_5702;
   localparam int REGISTERS = 10;
   localparam logic [11:0] REGISTER_ADDR [REGISTERS] = '{REG_ID, REG_JOB_CFG, REG_ALPHA, REG_CREDIT, REG_TAG_ENABLE,
                                                         REG_JOB_GAP, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
@@ -351,7 +351,8 @@
   int expect_tail [2] = '{0, 0};
   int expect_beat [2] = '{0, 0};
   int jobs_done [2] = '{0, 0};
-  int jobs_done_at_reset [2] = '{0, 0};
+  // Jobs done before each copy's count last restarted (rst_n or a clear)
+  int count_base [2] = '{0, 0};
   int jobs_streaming [2] = '{0, 0};
   longint job_first_beat [2][QUEUE];
   longint job_last_beat [2][QUEUE];
@@ -369,7 +370,7 @@
     for (int side = 0; side < 2; side++) begin
       expect_head[side] = expect_tail[side];
       expect_beat[side] = 0;
-      jobs_done_at_reset[side] = jobs_done[side];
+      count_base[side] = jobs_done[side];
     end
   endtask
 
@@ -665,7 +666,15 @@
   endtask
 
   task automatic check_last_job(input int side, input logic [4:0] tag, input string what);
-    reg_expect(side, REG_LAST_JOB, last_job_word(jobs_done[side] - jobs_done_at_reset[side], tag), what);
+    reg_expect(side, REG_LAST_JOB, last_job_word(jobs_done[side] - count_base[side], tag), what);
+  endtask
+
+  // LAST_JOB write to byte 2 or 3 while no job can end
+  task automatic clear_job_count(input int side, input logic [11:0] addr, input logic [2:0] size,
+                                 input logic [31:0] wdata);
+    logic [31:0] unused;
+    ahb_expect(side, addr, 1'b1, size, wdata, OKAY, "LAST_JOB clear", unused);
+    count_base[side] = jobs_done[side];
   endtask
 
   task automatic check_reset_values(input int side, input string what);
@@ -935,6 +944,7 @@
     logic [4:0] tag_east [2];
     logic [4:0] shared_tag;
     longint full_sent_at [2];
+    logic [31:0] data;
     watchdog_cycles = 80000;
     load_case("full0", full_west);
     load_case("full1", full_east);
@@ -997,6 +1007,16 @@
       bench_fail("the full jobs of the two copies did not stream their weights at the same time");
     check_last_job(WEST, tag_west[1], "LAST_JOB after two jobs");
     check_last_job(EAST, tag_east[1], "LAST_JOB after two jobs");
+
+    // Clears of each copy's count on its own, and a low halfword write that changes nothing
+    clear_job_count(WEST, REG_LAST_JOB + 12'd2, BYTE, 32'hffff_ffff);
+    check_last_job(WEST, tag_west[1], "u_west after a byte 2 write to LAST_JOB");
+    check_last_job(EAST, tag_east[1], "u_east after a clear on u_west");
+    ahb_expect(EAST, REG_LAST_JOB, 1'b1, HALF, 32'hffff_ffff, OKAY, "LAST_JOB low halfword write", data);
+    check_last_job(EAST, tag_east[1], "u_east after a low halfword write to LAST_JOB");
+    clear_job_count(EAST, REG_LAST_JOB, WORD, 32'h0);
+    check_last_job(EAST, tag_east[1], "u_east after a word write to LAST_JOB");
+    check_last_job(WEST, tag_west[1], "u_west after a clear on u_east");
     for (int side = 0; side < 2; side++) begin
       reg_expect(side, REG_CREDIT, 32'h0, "CREDIT after two jobs");
       reg_expect(side, REG_STATUS, status_word(1'b0, 0, 0), "STATUS after two jobs");
--- a/scripts/reset_x_tb.sv
+++ b/scripts/reset_x_tb.sv
@@ -123,7 +123,7 @@
 
     // A read in the first cycle after the release, then an interrupt enable and a status read
     ahb_transfer(1'b0, 12'h000, 'x, read_data);
-    if (read_data !== 32'h4246_5701) begin
+    if (read_data !== 32'h4246_5702) begin
       $display("reset-x: ID read 0x%08h after reset", read_data);
       errors++;
     end
