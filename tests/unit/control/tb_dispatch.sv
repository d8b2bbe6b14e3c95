// ============================================================================
//  tb_dispatch.sv
//  Queue and dispatcher bench with a cycle-accurate reference
// ============================================================================

`timescale 1ns / 1ps

module tb_dispatch;

  import mxu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic             instr_valid;
  logic [63:0]      instr_data;
  logic             instr_ready;
  logic             head_valid;
  logic [63:0]      head_instr;
  logic             head_pop;
  logic [4:0]       occupancy;
  logic [4:0]       issue_valid;
  logic [63:0]      issue_instr;
  logic [4:0]       release_src;
  logic [4:0]       release_dst;
  logic [4:0]       release_dram;
  logic [4:0]       done;
  logic [4:0][1:0]  done_status;
  logic [2:0]       cpl_flagged;
  logic [2:0]       cpl_error;
  logic             issued;
  logic [4:0]       busy;

  mxu_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .instr_valid (instr_valid),
    .instr_data  (instr_data),
    .instr_ready (instr_ready),
    .head_valid  (head_valid),
    .head_instr  (head_instr),
    .head_pop    (head_pop),
    .occupancy   (occupancy)
  );

  mxu_dispatch dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_instr   (head_instr),
    .head_pop     (head_pop),
    .issue_valid  (issue_valid),
    .issue_instr  (issue_instr),
    .release_src  (release_src),
    .release_dst  (release_dst),
    .release_dram (release_dram),
    .done         (done),
    .done_status  (done_status),
    .cpl_flagged  (cpl_flagged),
    .cpl_error    (cpl_error),
    .issued       (issued),
    .busy         (busy)
  );

  // ==========================================================================
  // Reference decode
  // ==========================================================================

  typedef struct {
    int          unit;
    logic        immediate;
    logic        illegal;
    logic        flag;
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] d;
    logic        dram;
    longint      dram_start;
    longint      dram_end;
  } decoded_t;

  // windows of a rectangle; out of range sets the flag
  function automatic logic [255:0] region(input int x, input int y, input int width, input int height,
                                          inout logic out_of_range);
    logic [255:0] mask;
    logic [15:0]  row;
    mask = '0;
    if (x + width > 16 || y + height > 16) begin
      out_of_range = 1'b1;
    end
    row = 16'(((32'd1 << width) - 32'd1) << x);
    for (int j = 0; j < 16; j++) begin
      if (j >= y && j < y + height) begin
        mask[16 * j +: 16] = row;
      end
    end
    return mask;
  endfunction

  function automatic decoded_t decode(input logic [63:0] word);
    decoded_t    info;
    int          opcode;
    int          width;
    int          height;
    int          depth;
    int          dx;
    int          dy;
    int          ax;
    int          ay;
    int          bx;
    int          by;
    logic        range_fault;
    logic        in_place;
    longint      pitch;
    opcode = int'(word[63:60]);
    width  = int'(word[55:52]) + 1;
    height = int'(word[51:48]) + 1;
    depth  = int'(word[47:44]) + 1;
    dx     = int'(word[43:40]);
    dy     = int'(word[39:36]);
    ax     = int'(word[35:32]);
    ay     = int'(word[31:28]);
    bx     = int'(word[27:24]);
    by     = int'(word[23:20]);
    info.flag  = word[59];
    info.a     = '0;
    info.b     = '0;
    info.d     = '0;
    info.dram  = 1'b0;
    info.dram_start = 0;
    info.dram_end   = 0;
    range_fault = 1'b0;
    in_place = 1'b0;
    case (opcode)
      1, 2: begin
        int x;
        int y;
        int region_width;
        int region_height;
        x             = int'(word[47:44]);
        y             = int'(word[43:40]);
        region_width  = int'(word[39:36]) + 1;
        region_height = int'(word[35:32]) + 1;
        pitch         = longint'(word[57:48]) * 16;
        info.dram       = 1'b1;
        info.dram_start = longint'(word[31:0]) * 16;
        if (word[58]) begin
          info.dram_end = info.dram_start + (4 * region_width - 1) * pitch + 16 * region_height;
        end else begin
          info.dram_end = info.dram_start + (4 * region_height - 1) * pitch + 16 * region_width;
        end
        if (opcode == 1) begin
          info.d = region(x, y, region_width, region_height, range_fault);
        end else begin
          info.a = region(x, y, region_width, region_height, range_fault);
        end
      end
      3, 4: begin
        info.a = region(ax, ay, depth, height, range_fault);
        info.b = region(bx, by, width, depth, range_fault);
        info.d = region(dx, dy, width, height, range_fault);
      end
      5, 6, 7, 8: begin
        info.a = region(ax, ay, width, height, range_fault);
        info.b = region(bx, by, width, height, range_fault);
        info.d = region(dx, dy, width, height, range_fault);
        in_place = 1'b1;
      end
      9: begin
        info.a = region(ax, ay, width, height, range_fault);
        info.d = region(dx, dy, width, height, range_fault);
        in_place = 1'b1;
      end
      10: begin
        info.a = region(ax, ay, height, width, range_fault);
        info.d = region(dx, dy, width, height, range_fault);
      end
      11, 12: begin
        info.d = region(dx, dy, width, height, range_fault);
      end
      default: begin
      end
    endcase
    info.illegal = (opcode > 12) || range_fault
                 || ((info.a & info.d) != '0 && !(in_place && ax == dx && ay == dy))
                 || ((info.b & info.d) != '0 && !(in_place && bx == dx && by == dy));
    info.immediate = info.illegal || opcode == 0;
    case (opcode)
      1:           info.unit = UNIT_LOAD;
      2:           info.unit = UNIT_STORE;
      3, 4, 5, 6, 7: info.unit = UNIT_LANES;
      8:           info.unit = UNIT_DIVIDER;
      default:     info.unit = UNIT_COPY;
    endcase
    return info;
  endfunction

  // ==========================================================================
  // Reference table
  // ==========================================================================

  logic         held_busy  [UNITS];
  logic         held_flag  [UNITS];
  logic [255:0] held_a     [UNITS];
  logic [255:0] held_b     [UNITS];
  logic [255:0] held_d     [UNITS];
  logic         held_dram  [UNITS];
  longint       held_start [UNITS];
  longint       held_end   [UNITS];

  function automatic logic hazard(input decoded_t info);
    if (held_busy[info.unit]) begin
      return 1'b1;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if ((info.d & (held_a[unit] | held_b[unit] | held_d[unit])) != '0) begin
        return 1'b1;
      end
      if (((info.a | info.b) & held_d[unit]) != '0) begin
        return 1'b1;
      end
      if (info.dram && held_dram[unit] && unit != info.unit
          && info.dram_start < held_end[unit] && held_start[unit] < info.dram_end) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Program and issue log
  // ==========================================================================

  logic [63:0] program_words [$];
  decoded_t    decoded       [$];
  int          issue_cycle   [$];
  int          errors = 0;
  int          cycle = 0;
  int          pushed = 0;
  int          popped = 0;
  int          staged = -1;
  int          retired = 0;
  int          issue_count = 0;
  int          immediate_count = 0;
  int          hold_cycles = 0;
  int          full_cycles = 0;
  int          dram_holds = 0;

  // expectations carried to the next cycle
  int          expect_unit = -1;
  int          expect_index = -1;
  logic [63:0] expect_instr;
  int          expect_flagged = 0;
  logic [2:0]  expect_error = '0;
  logic        last_pop = 1'b0;
  logic        last_retire = 1'b0;
  logic        last_push = 1'b0;
  int          queue_count = 0;
  logic [4:0]  last_src = '0;
  logic [4:0]  last_dst = '0;
  logic [4:0]  last_dram = '0;
  logic [4:0]  last_done = '0;

  // ==========================================================================
  // Unit models
  // ==========================================================================

  // A unit runs for a random time and pulses its releases on the way. In
  // manual mode it holds everything until the directed test lets go.
  logic        manual = 1'b0;
  logic        unit_running [UNITS];
  int          unit_left    [UNITS];
  int          unit_src_at  [UNITS];
  int          unit_dst_at  [UNITS];
  int          unit_dram_at [UNITS];
  logic [1:0]  unit_status  [UNITS];
  logic [4:0]  manual_src = '0;
  logic [4:0]  manual_dst = '0;
  logic [4:0]  manual_dram = '0;
  logic [4:0]  manual_done = '0;

  task automatic start_unit(input int unit);
    int length;
    unit_running[unit] = 1'b1;
    length = ($urandom_range(0, 9) == 0) ? $urandom_range(20, 60) : $urandom_range(1, 12);
    unit_left[unit]    = length;
    unit_src_at[unit]  = ($urandom_range(0, 1) == 0) ? -1 : $urandom_range(1, length);
    unit_dst_at[unit]  = ($urandom_range(0, 1) == 0) ? -1 : $urandom_range(1, length);
    unit_dram_at[unit] = ($urandom_range(0, 1) == 0) ? -1 : $urandom_range(1, length);
    unit_status[unit]  = STATUS_OK;
    if (unit == UNIT_LOAD && $urandom_range(0, 6) == 0) begin
      unit_status[unit] = STATUS_LOAD_ERROR;
    end
    if (unit == UNIT_STORE && $urandom_range(0, 6) == 0) begin
      unit_status[unit] = STATUS_STORE_ERROR;
    end
  endtask

  // ==========================================================================
  // Cycle reference, evaluated in the middle of each cycle
  // ==========================================================================

  logic        drive_valid = 1'b0;
  logic [63:0] drive_data;
  int          push_probability = 70;

  always @(negedge clk) begin
    decoded_t info;
    int       decision_unit;
    logic     decision_issue;
    logic     decision_immediate;
    logic     expect_pop;
    int       flagged;
    logic [2:0] error_flags;
    logic [4:0] started;

    cycle <= cycle + 1;
    started = '0;

    // The reference decodes every word here, in one place, and the directed
    // tasks read the result.
    while (decoded.size() < program_words.size()) begin
      decoded.push_back(decode(program_words[decoded.size()]));
    end
    if (!rst_n) begin
      expect_unit    = -1;
      expect_flagged = 0;
      expect_error   = '0;
      last_pop       = 1'b0;
      last_retire    = 1'b0;
      last_push      = 1'b0;
      queue_count    = 0;
      staged         = -1;
      last_src       = '0;
      last_dst       = '0;
      last_dram      = '0;
      last_done      = '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        held_busy[unit]    = 1'b0;
        held_flag[unit]    = 1'b0;
        held_a[unit]       = '0;
        held_b[unit]       = '0;
        held_d[unit]       = '0;
        held_dram[unit]    = 1'b0;
        unit_running[unit] = 1'b0;
      end
    end else begin
      // outputs of this cycle against last cycle's decision
      for (int unit = 0; unit < UNITS; unit++) begin
        if (issue_valid[unit] != (expect_unit == unit)) begin
          $display("ERROR cycle %0d: issue_valid %05b, expected unit %0d", cycle, issue_valid, expect_unit);
          errors++;
          break;
        end
      end
      if (expect_unit >= 0 && issue_instr != expect_instr) begin
        $display("ERROR cycle %0d: issue_instr %016h, expected %016h", cycle, issue_instr, expect_instr);
        errors++;
      end
      if (int'(cpl_flagged) != expect_flagged || cpl_error != expect_error) begin
        $display("ERROR cycle %0d: cpl_flagged %0d cpl_error %03b, expected %0d %03b",
                 cycle, cpl_flagged, cpl_error, expect_flagged, expect_error);
        errors++;
      end
      if (issued != last_retire) begin
        $display("ERROR cycle %0d: issued %0d, expected %0d", cycle, issued, last_retire);
        errors++;
      end

      // table as the dispatcher holds it in this cycle
      if (expect_unit >= 0) begin
        info = decoded[expect_index];
        started[expect_unit] = 1'b1;
        held_busy[expect_unit]  = 1'b1;
        held_flag[expect_unit]  = info.flag;
        held_a[expect_unit]     = info.a;
        held_b[expect_unit]     = info.b;
        held_d[expect_unit]     = info.d;
        held_dram[expect_unit]  = info.dram;
        held_start[expect_unit] = info.dram_start;
        held_end[expect_unit]   = info.dram_end;
        if (manual) begin
          unit_running[expect_unit] = 1'b1;
          unit_left[expect_unit]    = -1;
          unit_src_at[expect_unit]  = -1;
          unit_dst_at[expect_unit]  = -1;
          unit_dram_at[expect_unit] = -1;
          unit_status[expect_unit]  = STATUS_OK;
        end else begin
          start_unit(expect_unit);
        end
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        if (last_src[unit] || last_done[unit]) begin
          held_a[unit] = '0;
          held_b[unit] = '0;
        end
        if (last_dst[unit] || last_done[unit]) begin
          held_d[unit] = '0;
        end
        if (last_dram[unit] || last_done[unit]) begin
          held_dram[unit] = 1'b0;
        end
        if (last_done[unit]) begin
          held_busy[unit] = 1'b0;
        end
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        if (busy[unit] != held_busy[unit]) begin
          $display("ERROR cycle %0d: busy %05b, unit %0d expected %0d", cycle, busy, unit, held_busy[unit]);
          errors++;
          break;
        end
      end

      // queue and stage
      queue_count = queue_count + int'(last_push) - int'(last_pop);
      if (queue_count == 16) begin
        full_cycles++;
      end
      if (int'(occupancy) != queue_count || instr_ready != (queue_count != 16)) begin
        $display("ERROR cycle %0d: occupancy %0d ready %0d, expected %0d", cycle, occupancy, instr_ready, queue_count);
        errors++;
      end
      if (last_pop) begin
        staged = popped;
        popped++;
      end

      // decision of this cycle
      decision_unit      = -1;
      decision_issue     = 1'b0;
      decision_immediate = 1'b0;
      if (staged >= 0) begin
        info = decoded[staged];
        if (info.immediate) begin
          decision_immediate = 1'b1;
        end else if (!hazard(info)) begin
          decision_issue = 1'b1;
          decision_unit  = info.unit;
        end else begin
          hold_cycles++;
          if (info.dram && !held_busy[info.unit]) begin
            for (int unit = 0; unit < UNITS; unit++) begin
              if (held_dram[unit] && unit != info.unit && info.dram_start < held_end[unit]
                  && held_start[unit] < info.dram_end) begin
                dram_holds++;
                break;
              end
            end
          end
        end
      end
      expect_pop = (queue_count > 0) && (staged < 0 || decision_issue || decision_immediate);
      if (head_pop != expect_pop) begin
        $display("ERROR cycle %0d: head_pop %0d, expected %0d", cycle, head_pop, expect_pop);
        errors++;
      end
      if (head_valid && head_instr !== program_words[popped]) begin
        $display("ERROR cycle %0d: head_instr %016h, expected %016h", cycle, head_instr, program_words[popped]);
        errors++;
      end
      if (decision_issue || decision_immediate) begin
        issue_cycle[staged] = cycle;
        if (decision_issue) begin
          issue_count++;
        end else begin
          immediate_count++;
        end
        retired++;
      end
      last_retire  = decision_issue || decision_immediate;
      expect_unit  = decision_unit;
      expect_index = staged;
      expect_instr = (staged >= 0) ? program_words[staged] : '0;
      if (decision_issue || decision_immediate) begin
        staged = -1;
      end
      last_pop = head_pop;

      // unit pulses of this cycle
      release_src  = '0;
      release_dst  = '0;
      release_dram = '0;
      done         = '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        done_status[unit] = STATUS_OK;
        if (unit_running[unit] && !started[unit]) begin
          if (unit_left[unit] > 0) begin
            unit_left[unit]--;
            release_src[unit]  = (unit_src_at[unit] == unit_left[unit]);
            release_dst[unit]  = (unit_dst_at[unit] == unit_left[unit]);
            release_dram[unit] = (unit_dram_at[unit] == unit_left[unit]) && (unit <= UNIT_STORE);
            if (unit_left[unit] == 0) begin
              done[unit]         = 1'b1;
              done_status[unit]  = unit_status[unit];
              unit_running[unit] = 1'b0;
            end
          end
        end
      end
      release_src  = release_src | manual_src;
      release_dst  = release_dst | manual_dst;
      release_dram = release_dram | manual_dram;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (manual_done[unit]) begin
          done[unit]         = 1'b1;
          unit_running[unit] = 1'b0;
        end
      end
      manual_src  = '0;
      manual_dst  = '0;
      manual_dram = '0;
      manual_done = '0;

      // completions reported next cycle
      flagged     = (decision_immediate && expect_instr[59]) ? 1 : 0;
      error_flags = {2'b00, decision_immediate && decoded[expect_index].illegal};
      for (int unit = 0; unit < UNITS; unit++) begin
        if (done[unit]) begin
          flagged += int'(held_flag[unit]);
          error_flags[0] |= done_status[unit] == STATUS_ILLEGAL;
          error_flags[1] |= done_status[unit] == STATUS_LOAD_ERROR;
          error_flags[2] |= done_status[unit] == STATUS_STORE_ERROR;
        end
      end
      expect_flagged = flagged;
      expect_error   = error_flags;
      last_src       = release_src;
      last_dst       = release_dst;
      last_dram      = release_dram;
      last_done      = done;

      // instruction port, held stable until taken
      if (!drive_valid && pushed < program_words.size() && $urandom_range(0, 99) < push_probability) begin
        drive_valid = 1'b1;
        drive_data  = program_words[pushed];
      end
      instr_valid = drive_valid;
      instr_data  = drive_valid ? drive_data : 64'hx;
      last_push   = drive_valid && instr_ready;
      if (last_push) begin
        pushed++;
        drive_valid = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Instruction builders
  // ==========================================================================

  function automatic logic [63:0] compute(input int opcode, input int width, input int height, input int depth,
                                          input int dx, input int dy, input int ax, input int ay,
                                          input int bx, input int by, input logic flag = 1'b0);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'(opcode);
    word[59]    = flag;
    word[55:52] = 4'(width - 1);
    word[51:48] = 4'(height - 1);
    word[47:44] = 4'(depth - 1);
    word[43:40] = 4'(dx);
    word[39:36] = 4'(dy);
    word[35:32] = 4'(ax);
    word[31:28] = 4'(ay);
    word[27:24] = 4'(bx);
    word[23:20] = 4'(by);
    return word;
  endfunction

  function automatic logic [63:0] dma(input int opcode, input int address, input int pitch, input logic column,
                                      input int x, input int y, input int width, input int height,
                                      input logic flag = 1'b0);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'(opcode);
    word[59]    = flag;
    word[58]    = column;
    word[57:48] = 10'(pitch);
    word[47:44] = 4'(x);
    word[43:40] = 4'(y);
    word[39:36] = 4'(width - 1);
    word[35:32] = 4'(height - 1);
    word[31:0]  = 32'(address);
    return word;
  endfunction

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  int case_count = 0;

  // Directed steps act just after the reference, so their pulses are driven
  // at the next mid-cycle.
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
    #1;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((pushed < program_words.size() || retired < program_words.size()
            || busy != '0 || occupancy != '0) && guard < 20000) begin
      step();
      guard++;
      if (manual && guard % 4 == 0) begin
        manual_done = busy;
      end
    end
    step(3);
  endtask

  task automatic add(input logic [63:0] word);
    program_words.push_back(word);
    issue_cycle.push_back(-1);
  endtask

  // Outcome of one instruction: it completes at once as illegal or legal.
  task automatic check_immediate(input string name, input logic [63:0] word, input logic illegal);
    int index;
    index = program_words.size();
    add(word);
    step(12);
    if (issue_cycle[index] < 0 || decoded[index].illegal != illegal || decoded[index].immediate != 1'b1) begin
      $display("ERROR case %s: not completed at once as %s", name, illegal ? "illegal" : "legal");
      errors++;
    end
    case_count++;
    wait_idle();
  endtask

  // A legal instruction is accepted by its unit.
  task automatic check_legal(input string name, input logic [63:0] word);
    int index;
    index = program_words.size();
    add(word);
    step(12);
    if (issue_cycle[index] < 0 || decoded[index].immediate) begin
      $display("ERROR case %s: legal instruction not issued", name);
      errors++;
    end
    manual_done[decoded[index].unit] = 1'b1;
    case_count++;
    wait_idle();
  endtask

  // The later instruction waits for one release of the earlier one, or not
  // at all when free is set.
  task automatic check_order(input string name, input logic [63:0] first, input logic [63:0] second,
                             input int release_kind, input logic free);
    int index;
    int unit;
    index = program_words.size();
    add(first);
    add(second);
    step(20);
    unit = decoded[index].unit;
    if (issue_cycle[index] < 0) begin
      $display("ERROR case %s: first instruction not issued", name);
      errors++;
    end
    if ((issue_cycle[index + 1] >= 0) != free) begin
      $display("ERROR case %s: second instruction %s", name, free ? "held" : "issued before the release");
      errors++;
    end
    case (release_kind)
      0:       manual_src[unit]  = 1'b1;
      1:       manual_dst[unit]  = 1'b1;
      2:       manual_dram[unit] = 1'b1;
      default: manual_done[unit] = 1'b1;
    endcase
    step(4);
    if (issue_cycle[index + 1] < 0) begin
      $display("ERROR case %s: second instruction still held after the release", name);
      errors++;
    end
    manual_done[unit] = 1'b1;
    step(3);
    manual_done[decoded[index + 1].unit] = 1'b1;
    case_count++;
    wait_idle();
  endtask

  localparam int RELEASE_SRC  = 0;
  localparam int RELEASE_DST  = 1;
  localparam int RELEASE_DRAM = 2;
  localparam int RELEASE_DONE = 3;

  task automatic directed_cases();
    int index;
    manual = 1'b1;
    push_probability = 100;

    // legality cases of the interface specification, section 3.5
    check_immediate("opcode 0xD", 64'hD000_0000_0000_0000, 1'b1);
    check_immediate("opcode 0xE", 64'hE800_0000_0000_0000, 1'b1);
    check_immediate("opcode 0xF", 64'hF000_0000_0000_0000, 1'b1);
    check_immediate("NOP", 64'h0800_0000_0000_0000, 1'b0);
    check_immediate("ADD D past x", compute(OP_ADD, 3, 1, 1, 14, 0, 0, 0, 0, 4), 1'b1);
    check_immediate("ADD A past y", compute(OP_ADD, 1, 2, 1, 0, 0, 0, 15, 2, 2), 1'b1);
    check_immediate("ADD B past x", compute(OP_ADD, 2, 1, 1, 0, 0, 4, 0, 15, 0), 1'b1);
    check_immediate("MATMUL A past x by depth", compute(OP_MATMUL, 1, 1, 3, 0, 0, 14, 4, 4, 4), 1'b1);
    check_immediate("MATMUL B past y by depth", compute(OP_MATMUL, 1, 1, 3, 0, 0, 4, 4, 8, 14), 1'b1);
    check_legal("MATMUL depth 16", compute(OP_MATMUL, 1, 1, 16, 1, 15, 0, 0, 0, 0));
    check_immediate("TRANSPOSE A past y by width", compute(OP_TRANSPOSE, 4, 1, 1, 0, 0, 8, 13, 0, 0), 1'b1);
    check_legal("TRANSPOSE A within", compute(OP_TRANSPOSE, 4, 1, 1, 0, 0, 8, 12, 0, 0));
    check_immediate("LOAD past y", dma(OP_LOAD, 0, 4, 1'b0, 0, 14, 1, 3), 1'b1);
    check_immediate("STORE past x", dma(OP_STORE, 0, 4, 1'b0, 15, 0, 2, 1), 1'b1);
    check_legal("LOAD full space", dma(OP_LOAD, 0, 4, 1'b0, 0, 0, 16, 16));
    check_immediate("TRANSPOSE D equal to A", compute(OP_TRANSPOSE, 2, 2, 1, 3, 3, 3, 3, 0, 0), 1'b1);
    check_immediate("TRANSPOSE D overlaps A", compute(OP_TRANSPOSE, 2, 1, 1, 3, 3, 4, 2, 0, 0), 1'b1);
    check_immediate("MATMUL D overlaps A", compute(OP_MATMUL, 1, 2, 2, 5, 5, 4, 6, 9, 9), 1'b1);
    check_immediate("MATMAC D overlaps B", compute(OP_MATMAC, 2, 1, 2, 5, 5, 0, 0, 6, 4), 1'b1);
    check_immediate("MATMUL D equal to A", compute(OP_MATMUL, 2, 2, 2, 5, 5, 5, 5, 9, 9), 1'b1);
    check_immediate("COPY partial overlap", compute(OP_COPY, 2, 2, 1, 5, 5, 6, 5, 0, 0), 1'b1);
    check_legal("COPY in place", compute(OP_COPY, 2, 2, 1, 5, 5, 5, 5, 0, 0));
    check_legal("ADD D equal to A", compute(OP_ADD, 2, 2, 1, 5, 5, 5, 5, 9, 9));
    check_legal("SUB D equal to B", compute(OP_SUB, 2, 2, 1, 5, 5, 0, 0, 5, 5));
    check_legal("MUL D equal to A and B", compute(OP_MUL, 2, 2, 1, 5, 5, 5, 5, 5, 5));
    check_legal("DIV D equal to A", compute(OP_DIV, 3, 1, 1, 2, 2, 2, 2, 8, 8));
    check_immediate("ADD D equal to A, B overlaps", compute(OP_ADD, 2, 2, 1, 5, 5, 5, 5, 6, 6), 1'b1);
    check_immediate("DIV D overlaps A", compute(OP_DIV, 2, 2, 1, 5, 5, 4, 4, 9, 9), 1'b1);
    check_legal("FILL value over D", compute(OP_FILL, 2, 2, 1, 5, 5, 5, 5, 5, 5));
    check_legal("IDENTITY ignores sources", compute(OP_IDENTITY, 2, 2, 1, 5, 5, 5, 5, 5, 5));

    // ordering cases of the interface specification, section 4
    check_order("read after write", compute(OP_COPY, 2, 2, 1, 4, 4, 0, 0, 0, 0),
                compute(OP_ADD, 1, 1, 1, 10, 10, 5, 5, 12, 12), RELEASE_DST, 1'b0);
    check_order("write after read", compute(OP_ADD, 2, 2, 1, 10, 10, 4, 4, 12, 12),
                compute(OP_COPY, 1, 1, 1, 5, 5, 0, 0, 0, 0), RELEASE_SRC, 1'b0);
    check_order("write after read of B", compute(OP_MATMUL, 1, 1, 2, 10, 10, 0, 0, 4, 4),
                compute(OP_FILL, 1, 1, 1, 4, 5, 0, 0, 0, 0), RELEASE_SRC, 1'b0);
    check_order("write after write", dma(OP_LOAD, 0, 4, 1'b0, 4, 4, 2, 2),
                compute(OP_IDENTITY, 1, 1, 1, 5, 5, 0, 0, 0, 0), RELEASE_DST, 1'b0);
    check_order("read after read", dma(OP_STORE, 0, 4, 1'b0, 4, 4, 2, 2),
                compute(OP_ADD, 1, 1, 1, 10, 10, 5, 5, 4, 4), RELEASE_DONE, 1'b1);
    check_order("MATMAC destination read", compute(OP_MATMAC, 1, 1, 1, 4, 4, 0, 0, 8, 8),
                compute(OP_COPY, 1, 1, 1, 10, 10, 4, 4, 0, 0), RELEASE_DST, 1'b0);
    check_order("busy unit", compute(OP_DIV, 1, 1, 1, 0, 0, 1, 1, 2, 2),
                compute(OP_DIV, 1, 1, 1, 8, 8, 9, 9, 10, 10), RELEASE_DONE, 1'b0);
    check_order("load after store, overlapping", dma(OP_STORE, 32'h100, 8, 1'b0, 0, 0, 1, 1),
                dma(OP_LOAD, 32'h100 + 3 * 8 + 1 - 1, 8, 1'b0, 8, 8, 1, 1), RELEASE_DRAM, 1'b0);
    check_order("load after store, adjacent", dma(OP_STORE, 32'h100, 8, 1'b0, 0, 0, 1, 1),
                dma(OP_LOAD, 32'h100 + 3 * 8 + 1, 8, 1'b0, 8, 8, 1, 1), RELEASE_DONE, 1'b1);
    check_order("load after store, below", dma(OP_STORE, 32'h100, 8, 1'b0, 0, 0, 1, 1),
                dma(OP_LOAD, 32'h100 - 8 * 3 - 1, 8, 1'b0, 8, 8, 1, 1), RELEASE_DONE, 1'b1);
    check_order("store after load, overlapping", dma(OP_LOAD, 32'h200, 4, 1'b1, 0, 0, 2, 1),
                dma(OP_STORE, 32'h200 + 7 * 4, 4, 1'b0, 8, 8, 1, 1), RELEASE_DRAM, 1'b0);
    check_order("store after load, column adjacent", dma(OP_LOAD, 32'h200, 4, 1'b1, 0, 0, 2, 1),
                dma(OP_STORE, 32'h200 + 7 * 4 + 1, 4, 1'b0, 8, 8, 1, 1), RELEASE_DONE, 1'b1);
    check_order("store after load, wide rows", dma(OP_LOAD, 32'h300, 2, 1'b0, 0, 0, 3, 1),
                dma(OP_STORE, 32'h300 + 3 * 2 + 2, 2, 1'b0, 8, 8, 1, 1), RELEASE_DRAM, 1'b0);
    check_order("store after store", dma(OP_STORE, 32'h100, 8, 1'b0, 0, 0, 1, 1),
                dma(OP_STORE, 32'h900, 8, 1'b0, 8, 8, 1, 1), RELEASE_DONE, 1'b0);
    check_order("load after load", dma(OP_LOAD, 32'h100, 8, 1'b0, 0, 0, 1, 1),
                dma(OP_LOAD, 32'h100, 8, 1'b0, 8, 8, 1, 1), RELEASE_DONE, 1'b0);
    check_order("load beside a store", dma(OP_STORE, 32'h100, 8, 1'b0, 0, 0, 1, 1),
                dma(OP_LOAD, 32'h100, 8, 1'b0, 0, 0, 1, 1), RELEASE_DONE, 1'b0);

    // NOP and illegal behind a held instruction are not held themselves
    index = program_words.size();
    add(compute(OP_COPY, 2, 2, 1, 4, 4, 0, 0, 0, 0));
    add(64'h0800_0000_0000_0000);
    add(64'hD800_0000_0000_0000);
    add(compute(OP_ADD, 1, 1, 1, 10, 10, 5, 5, 12, 12));
    add(64'h0800_0000_0000_0000);
    step(20);
    if (issue_cycle[index + 1] < 0 || issue_cycle[index + 2] < 0 || issue_cycle[index + 3] >= 0
        || issue_cycle[index + 4] >= 0) begin
      $display("ERROR case in order: NOP and illegal not completed, or the held head overtaken");
      errors++;
    end
    manual_done[UNIT_COPY] = 1'b1;
    step(6);
    manual_done[UNIT_LANES] = 1'b1;
    case_count++;
    wait_idle();

    // three unit completions and a NOP in one cycle are all counted: the
    // NOP waits behind a load that waits for the divider's destination
    add(compute(OP_COPY, 1, 1, 1, 0, 0, 1, 1, 0, 0, 1'b1));
    add(compute(OP_DIV, 1, 1, 1, 2, 2, 3, 3, 4, 4, 1'b1));
    add(compute(OP_ADD, 1, 1, 1, 5, 5, 5, 5, 6, 6, 1'b1));
    add(dma(OP_LOAD, 0, 1, 1'b0, 2, 2, 1, 1));
    add(64'h0800_0000_0000_0000);
    step(16);
    manual_dst[UNIT_DIVIDER] = 1'b1;
    step(2);
    manual_done = 5'b11100;
    step(2);
    if (cpl_flagged != 3'd4) begin
      $display("ERROR case simultaneous completions: cpl_flagged %0d, expected 4", cpl_flagged);
      errors++;
    end
    case_count++;
    wait_idle();

    manual = 1'b0;
  endtask

  // ==========================================================================
  // Random program
  // ==========================================================================

  function automatic logic [63:0] random_instruction();
    int kind;
    int opcode;
    int span;
    kind = $urandom_range(0, 99);
    span = ($urandom_range(0, 9) == 0) ? 15 : 6;
    if (kind < 4) begin
      return {4'h0, 1'($urandom_range(0, 1)), 59'($urandom)};
    end
    if (kind < 7) begin
      return {4'($urandom_range(13, 15)), 1'($urandom_range(0, 1)), 59'($urandom)};
    end
    if (kind < 35) begin
      return dma($urandom_range(1, 2), $urandom_range(0, 96), $urandom_range(0, 6), 1'($urandom_range(0, 1)),
                 $urandom_range(0, span), $urandom_range(0, span), $urandom_range(1, 3), $urandom_range(1, 3),
                 1'($urandom_range(0, 1)));
    end
    opcode = $urandom_range(3, 12);
    return compute(opcode, $urandom_range(1, 3), $urandom_range(1, 3), $urandom_range(1, 3),
                   $urandom_range(0, span), $urandom_range(0, span), $urandom_range(0, span), $urandom_range(0, span),
                   $urandom_range(0, span), $urandom_range(0, span), 1'($urandom_range(0, 1)));
  endfunction

  initial begin
    int seed;
    int count;
    int first;

    instr_valid  = 1'b0;
    instr_data   = '0;
    release_src  = '0;
    release_dst  = '0;
    release_dram = '0;
    done         = '0;
    done_status  = '0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 3000;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    step(2);

    directed_cases();
    $display("%0d directed cases run", case_count);

    first = program_words.size();
    for (int index = 0; index < count; index++) begin
      add(random_instruction());
    end
    for (int phase = 0; phase < 3; phase++) begin
      push_probability = (phase == 0) ? 100 : (phase == 1) ? 60 : 10;
      while (pushed < first + count * (phase + 1) / 3) begin
        step();
      end
    end
    wait_idle();

    if (retired != program_words.size()) begin
      $display("ERROR %0d of %0d instructions retired", retired, program_words.size());
      errors++;
    end
    $display("%0d instructions: %0d issued, %0d completed at once, %0d cycles",
             program_words.size(), issue_count, immediate_count, cycle);
    $display("%0d held cycles, %0d of them with an overlapping DRAM range, %0d cycles with the queue full",
             hold_cycles, dram_holds, full_cycles);
    if (errors == 0) begin
      $display("PASS tb_dispatch");
    end else begin
      $display("FAIL tb_dispatch");
    end
    $finish;
  end

endmodule
