// ----------------------------------------------------------------------------
// readout_probe.sv
// Hit buffer reads and tile broadcast against the bench reference
// ----------------------------------------------------------------------------

// This block is spliced into a copy of jizera_sme_tb by
// scripts/readout_probe.py. It reaches inside the design, which the sign-off
// bench may not, so it never goes into tb/jizera_sme_tb.sv.

  // --------------------------------------------------------------------------
  // Readout probe
  // --------------------------------------------------------------------------

  // Hit buffer port B
  wire       probe_en   [3][2];
  wire [7:0] probe_addr [3][2];
  assign probe_en[0][0]   = dut.u_hbuf_s0_m0.rd_en;
  assign probe_en[0][1]   = dut.u_hbuf_s0_m1.rd_en;
  assign probe_en[1][0]   = dut.u_hbuf_s1_m0.rd_en;
  assign probe_en[1][1]   = dut.u_hbuf_s1_m1.rd_en;
  assign probe_en[2][0]   = dut.u_hbuf_s2_m0.rd_en;
  assign probe_en[2][1]   = dut.u_hbuf_s2_m1.rd_en;
  assign probe_addr[0][0] = dut.u_hbuf_s0_m0.rd_addr;
  assign probe_addr[0][1] = dut.u_hbuf_s0_m1.rd_addr;
  assign probe_addr[1][0] = dut.u_hbuf_s1_m0.rd_addr;
  assign probe_addr[1][1] = dut.u_hbuf_s1_m1.rd_addr;
  assign probe_addr[2][0] = dut.u_hbuf_s2_m0.rd_addr;
  assign probe_addr[2][1] = dut.u_hbuf_s2_m1.rd_addr;

  // Tile pins
  wire        probe_start [4];
  wire        probe_swap  [4];
  wire [2:0]  probe_valid [4];
  wire [2:0]  probe_own   [4];
  wire [5:0]  probe_beat  [4];
  wire [47:0] probe_road  [4];
  wire        probe_fit   [4];
`define PROBE_TILE(T) \
  assign probe_start[T] = dut.u_tile``T.bcast_start; \
  assign probe_swap[T]  = dut.u_tile``T.bcast_swap; \
  assign probe_valid[T] = dut.u_tile``T.bcast_valid; \
  assign probe_own[T]   = dut.u_tile``T.bcast_own; \
  assign probe_beat[T]  = dut.u_tile``T.bcast_beat; \
  assign probe_road[T]  = dut.u_tile``T.bcast_road; \
  assign probe_fit[T]   = dut.u_tile``T.fit_valid;
  `PROBE_TILE(0)
  `PROBE_TILE(1)
  `PROBE_TILE(2)
  `PROBE_TILE(3)

  // Probe state
  logic [63:0] probe_seed_data[$];
  int          probe_pending       [3][16];
  int          probe_pending_head  [3];
  int          probe_pending_count [3];
  int          probe_read_seed     [3];
  int          probe_fit_due       [4][16];
  int          probe_fit_head      [4];
  int          probe_fit_count     [4];
  int          probe_due_tile;
  int          probe_due_cycle;
  bit          probe_due_swap;
  int          probe_beat_seed     [3];
  int          probe_beat_next     [3];
  bit          probe_started       [4];
  int          probe_last_start    [4];
  int          probe_checks        = 0;

  // +probe_break=N turns expectation N around, so that the check can be seen
  // to fail. Zero leaves every expectation as the interface gives it.
  int          probe_break         = 0;
  initial void'($value$plusargs("probe_break=%d", probe_break));

  function automatic void probe_clear();
    for (int s = 0; s < 3; s++) begin
      probe_pending_head[s]  = 0;
      probe_pending_count[s] = 0;
      probe_read_seed[s]     = -1;
      probe_beat_seed[s]     = -1;
    end
    for (int t = 0; t < 4; t++) begin
      probe_fit_head[t]  = 0;
      probe_fit_count[t] = 0;
      probe_started[t]   = 1'b0;
    end
    probe_seed_data.delete();
    probe_due_cycle = -1;
  endfunction

  function automatic void probe_fail(input string what, input int c);
    fail($sformatf("PROBE %s, stamp %0d, line %0d, case %s", what, c, current_line, case_name));
  endfunction

  function automatic int probe_position(input int n, input int s);
    if (s == 2)
      return 2;
    return (s == int'(reference.seeds[n].swap)) ? 0 : 1;
  endfunction

  function automatic void probe_held();
    for (int s = 0; s < 3; s++)
      for (int m = 0; m < 2; m++)
        if (probe_en[s][m] !== (probe_break == 9))
          probe_fail($sformatf("hbuf s%0d m%0d read enable %b in a held cycle", s, m, probe_en[s][m]), -1);
  endfunction

  // Called in every un-held cycle c after the reference has taken its step
  function automatic void probe_cycle(input int c);
    int          n;
    int          first;
    int          slot;
    int          position;
    int          a;
    bit          expected;
    bit          swap;
    logic [7:0]  address;
    logic [15:0] road;
    logic [1:0]  beat;
    seed_plan_t  seed;

    probe_checks++;

    // hit buffer reads
    for (int s = 0; s < 3; s++) begin
      n        = probe_read_seed[s];
      expected = n >= 0 && c >= reference.seeds[n].start[s] + 1 && c <= reference.seeds[n].start[s] + 4;
      if (probe_break == 1 && expected)
        expected = c != reference.seeds[n].start[s] + 1;
      slot     = (n >= 0) ? c - reference.seeds[n].start[s] - 1 : 0;
      address  = (n >= 0) ? {reference.seeds[n].crossing[5:0], slot[1:0]} : 8'h00;
      if (probe_break == 2)
        address ^= 8'h01;
      for (int m = 0; m < 2; m++) begin
        if (probe_en[s][m] !== expected)
          probe_fail($sformatf("hbuf s%0d m%0d read enable %b, reference %b (seed %0d)",
                               s, m, probe_en[s][m], expected, n), c);
        if (expected && probe_addr[s][m] !== address)
          probe_fail($sformatf("hbuf s%0d m%0d read address %02h, reference %02h (seed %0d, slot %0d)",
                               s, m, probe_addr[s][m], address, n, slot), c);
      end
    end

    // start strobe and order
    for (int t = 0; t < 4; t++) begin
      expected = probe_due_cycle == c && probe_due_tile == ((t + (probe_break == 10)) % 4);
      if (probe_start[t] !== expected)
        probe_fail($sformatf("tile %0d bcast_start %b, reference %b", t, probe_start[t], expected), c);
      swap = probe_due_swap ^ (probe_break == 3);
      if (expected && probe_swap[t] !== swap)
        probe_fail($sformatf("tile %0d bcast_swap %b, reference %b", t, probe_swap[t], swap), c);
      if (probe_start[t] === 1'b1) begin
        if (probe_started[t] && c - probe_last_start[t] < tile_busy + (probe_break == 4))
          probe_fail($sformatf("tile %0d starts %0d cycles apart", t, c - probe_last_start[t]), c);
        probe_started[t]    = 1'b1;
        probe_last_start[t] = c;
      end
    end

    // fit result
    for (int t = 0; t < 4; t++) begin
      expected = probe_fit_count[t] > 0 && probe_fit_due[t][probe_fit_head[t]] + (probe_break == 5) == c;
      if (probe_fit[t] !== expected)
        probe_fail($sformatf("tile %0d fit_valid %b, reference %b", t, probe_fit[t], expected), c);
      if (probe_fit_count[t] > 0 && probe_fit_due[t][probe_fit_head[t]] <= c) begin
        probe_fit_head[t] = (probe_fit_head[t] + 1) % 16;
        probe_fit_count[t]--;
      end
    end

    // broadcast beats
    for (int s = 0; s < 3; s++) begin
      n = probe_beat_seed[s];
      if (n < 0 && probe_valid[0][s] === 1'b1) begin
        if (probe_pending_count[s] == 0 || (probe_break == 13 && s == 0))
          probe_fail($sformatf("station %0d beat with no read", s), c);
        n                     = probe_pending[s][probe_pending_head[s]];
        probe_pending_head[s] = (probe_pending_head[s] + 1) % 16;
        probe_pending_count[s]--;
        position              = probe_position(n, s);
        a                     = reference.seeds[n].accept + 1;
        if (c < a + 2 + 3 * position || c > a + 5 + 8 * position - 8 * (probe_break == 6))
          probe_fail($sformatf("station %0d beat 0 of seed %0d (position %0d, a %0d) outside %0d to %0d",
                               s, n, position, a, a + 2 + 3 * position, a + 5 + 8 * position), c);
        probe_beat_seed[s] = n;
        probe_beat_next[s] = 0;
      end
      if (n >= 0) begin
        road = probe_seed_data[n][16 * s +: 16];
        if (probe_break == 7)
          road ^= 16'h0001;
        beat = probe_beat_next[s][1:0] + 2'(probe_break == 11);
        for (int t = 0; t < 4; t++) begin
          if (probe_valid[t][s] !== 1'b1 || probe_beat[t][2 * s +: 2] !== beat)
            probe_fail($sformatf("tile %0d station %0d valid %b beat %0d, reference beat %0d of seed %0d",
                                 t, s, probe_valid[t][s], probe_beat[t][2 * s +: 2], beat, n), c);
          if (probe_own[t][s] !== ((t == reference.seeds[n].tile) ^ (probe_break == 8)))
            probe_fail($sformatf("tile %0d station %0d own %b, seed %0d on tile %0d",
                                 t, s, probe_own[t][s], n, reference.seeds[n].tile), c);
          if (probe_road[t][16 * s +: 16] !== road)
            probe_fail($sformatf("tile %0d station %0d road %04h, seed %0d road %04h",
                                 t, s, probe_road[t][16 * s +: 16], n, road), c);
        end
        probe_beat_next[s]++;
        if (probe_beat_next[s] == 4)
          probe_beat_seed[s] = -1;
      end else begin
        for (int t = 0; t < 4; t++)
          if (probe_valid[t][s] !== (probe_break == 14))
            probe_fail($sformatf("tile %0d station %0d valid %b with no broadcast", t, s, probe_valid[t][s]), c);
        if (probe_pending_count[s] > 0) begin
          n        = probe_pending[s][probe_pending_head[s]];
          position = probe_position(n, s);
          if (c >= reference.seeds[n].accept + 1 + 5 + 8 * position - 8 * (probe_break == 12))
            probe_fail($sformatf("station %0d beat 0 of seed %0d missing by a + 5 + 8p", s, n), c);
        end
      end
    end

    // acceptances and read starts of this cycle
    probe_due_cycle = -1;
    first = (reference.seeds.size() > 32) ? reference.seeds.size() - 32 : 0;
    for (int k = first; k < reference.seeds.size(); k++) begin
      seed = reference.seeds[k];
      if (seed.accept == c && !seed.dropped) begin
        probe_due_cycle = c + 1;
        probe_due_tile  = seed.tile;
        probe_due_swap  = seed.swap;
        probe_fit_due[seed.tile][(probe_fit_head[seed.tile] + probe_fit_count[seed.tile]) % 16] = c + 53;
        probe_fit_count[seed.tile]++;
      end
      for (int s = 0; s < 3; s++)
        if (seed.start[s] == c) begin
          probe_read_seed[s] = k;
          probe_pending[s][(probe_pending_head[s] + probe_pending_count[s]) % 16] = k;
          probe_pending_count[s]++;
        end
    end
  endfunction
