// ============================================================================
// ubr_sram_models.sv : SRAM macro models with planted faults
// ============================================================================

`timescale 1ns / 1ps

package ubr_sram_fault_pkg;

  // ==========================================================================
  // Fault plan
  // ==========================================================================

  typedef enum int {
    FAULT_SA0,
    FAULT_SA1,
    FAULT_RISE,
    FAULT_FALL,
    FAULT_ALIAS,
    FAULT_COUPLING,
    FAULT_MASK
  } fault_kind_e;

  // A fault acts in one memory during one test session. For an alias,
  // address other reaches the cell of address; for a coupling, a rising
  // write of the aggressor bit inverts the same bit at address other.
  typedef struct {
    int          session;
    int          memory;
    fault_kind_e kind;
    int          address;
    int          bit_index;
    int          other;
  } fault_t;

  // Set by the testbench: the data-sheet check once a core reset has passed
  // with test mode off, and the access check while scan_mode is high
  bit checks_armed = 1'b0;
  bit scan_hold    = 1'b0;

  // Instance names, in the order of the memory numbers
  function automatic string memory_name(int number);
    case (number)
      0:       return "u_nco_table";
      1:       return "u_coef_b0_lo";
      2:       return "u_coef_b0_hi";
      3:       return "u_coef_b1_lo";
      4:       return "u_coef_b1_hi";
      5:       return "u_ramp";
      default: return "";
    endcase
  endfunction

  function automatic int memory_width(int number);
    return number == 5 ? 16 : 32;
  endfunction

  function automatic bit contains(string text, string part);
    for (int n = 0; n + part.len() <= text.len(); n++)
      if (text.substr(n, n + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Memory number of an instance path, -1 for none
  function automatic int memory_number(string path);
    for (int number = 0; number < 6; number++)
      if (contains(path, memory_name(number)))
        return number;
    return -1;
  endfunction

  // Splits text at every separator character
  function automatic void split(string text, byte separator, ref string parts [$]);
    int first;
    parts.delete();
    first = 0;
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text.getc(n) == separator) begin
        parts.push_back(text.substr(first, n - 1));
        first = n + 1;
      end
    end
  endfunction

  function automatic bit kind_of(string name, output fault_kind_e kind);
    case (name)
      "sa0":      kind = FAULT_SA0;
      "sa1":      kind = FAULT_SA1;
      "rise":     kind = FAULT_RISE;
      "fall":     kind = FAULT_FALL;
      "alias":    kind = FAULT_ALIAS;
      "coupling": kind = FAULT_COUPLING;
      "mask":     kind = FAULT_MASK;
      default:    return 0;
    endcase
    return 1;
  endfunction

  // Fault of one session of the class matrix: six classes in turn, each
  // in memories 0 to 5. Transition faults fail rising in even memories and
  // falling in odd ones, aliases differ from their cell in one address bit,
  // and couplings reach the next address.
  function automatic fault_t matrix_fault(int session, int index);
    fault_t fault;
    fault.session   = session;
    fault.memory    = index % 6;
    fault.address   = (index * 83 + 29) % 256;
    fault.bit_index = (index * 13 + 7) % memory_width(fault.memory);
    fault.other     = 0;
    case (index / 6)
      0:       fault.kind = FAULT_SA0;
      1:       fault.kind = FAULT_SA1;
      2:       fault.kind = fault.memory % 2 ? FAULT_FALL : FAULT_RISE;
      3:       fault.kind = FAULT_ALIAS;
      4:       fault.kind = FAULT_COUPLING;
      default: fault.kind = FAULT_MASK;
    endcase
    if (fault.kind == FAULT_ALIAS)
      fault.other = fault.address ^ (1 << (index % 8));
    if (fault.kind == FAULT_COUPLING)
      fault.other = (fault.address + 1) % 256;
    return fault;
  endfunction

  // Plan text: comma-separated entries, each either a single fault
  // session:memory:kind:address:bit[:other] or the class matrix first-last,
  // which spans 36 sessions. Returns 0 on a malformed entry.
  function automatic bit parse_plan(string text, ref fault_t faults [$]);
    string  entries [$];
    string  fields  [$];
    fault_t fault;
    int     first;
    int     last;
    faults.delete();
    if (text.len() == 0)
      return 1;
    split(text, ",", entries);
    foreach (entries[n]) begin
      split(entries[n], ":", fields);
      if (fields.size() == 1) begin
        split(entries[n], "-", fields);
        if (fields.size() != 2)
          return 0;
        first = fields[0].atoi();
        last  = fields[1].atoi();
        if (last - first != 35)
          return 0;
        for (int index = 0; index < 36; index++)
          faults.push_back(matrix_fault(first + index, index));
      end else begin
        if (fields.size() < 5 || fields.size() > 6)
          return 0;
        fault.session   = fields[0].atoi();
        fault.memory    = fields[1].atoi();
        fault.address   = fields[3].atoi();
        fault.bit_index = fields[4].atoi();
        fault.other     = fields.size() == 6 ? fields[5].atoi() : (fault.address + 1) % 256;
        if (!kind_of(fields[2], fault.kind))
          return 0;
        if (fault.memory < 0 || fault.memory > 5 || fault.address < 0 || fault.address > 255 ||
            fault.other < 0 || fault.other > 255 || fault.bit_index < 0 ||
            fault.bit_index >= memory_width(fault.memory))
          return 0;
        faults.push_back(fault);
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Memory array with at most one active fault
  // ==========================================================================

  class sram_array;

    int          width;
    logic [31:0] cells [256];
    fault_t      fault;
    bit          fault_on;

    function new(int bits);
      width    = bits;
      fault_on = 0;
    endfunction

    function sram_array copy();
      sram_array twin;
      twin          = new(width);
      twin.cells    = cells;
      twin.fault    = fault;
      twin.fault_on = fault_on;
      return twin;
    endfunction

    function void fill(logic [31:0] word);
      foreach (cells[a])
        cells[a] = word & word_mask();
    endfunction

    function logic [31:0] word_mask();
      return width == 32 ? 32'hFFFF_FFFF : (32'h1 << width) - 1;
    endfunction

    function int cell_of(int address);
      if (fault_on && fault.kind == FAULT_ALIAS && address == fault.other)
        return fault.address;
      return address;
    endfunction

    function logic [31:0] read(int address);
      logic [31:0] word;
      int          target;
      target = cell_of(address);
      word = cells[target];
      if (fault_on && target == fault.address && fault.kind == FAULT_SA0)
        word[fault.bit_index] = 1'b0;
      if (fault_on && target == fault.address && fault.kind == FAULT_SA1)
        word[fault.bit_index] = 1'b1;
      return word;
    endfunction

    function void write(int address, logic [31:0] data, logic [31:0] mask);
      logic [31:0] old_word;
      logic [31:0] new_word;
      int          target;
      int          b;
      target = cell_of(address);
      b    = fault.bit_index;
      if (fault_on && fault.kind == FAULT_MASK)
        mask[b] = 1'b1;
      old_word = cells[target];
      new_word = ((old_word & ~mask) | (data & mask)) & word_mask();
      if (fault_on && target == fault.address) begin
        if (fault.kind == FAULT_RISE && old_word[b] === 1'b0 && new_word[b] === 1'b1)
          new_word[b] = 1'b0;
        if (fault.kind == FAULT_FALL && old_word[b] === 1'b1 && new_word[b] === 1'b0)
          new_word[b] = 1'b1;
        if (fault.kind == FAULT_COUPLING && old_word[b] === 1'b0 && new_word[b] === 1'b1)
          cells[fault.other][b] = ~cells[fault.other][b];
      end
      cells[target] = new_word;
    endfunction

  endclass

endpackage

// ============================================================================
// Shared model of both macros
// ============================================================================

// One-cycle read, write-through and bit mask as the data sheet gives them.
// A_BIST_EN selects the test port's pins and clock, and A_DLY is ignored.
module ubr_sram_model #(
  parameter int WIDTH = 32
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  import ubr_sram_fault_pkg::*;

  sram_array        array;
  fault_t           faults [$];
  int               memory;
  int               session;
  logic             select_last;
  logic             access_last;
  logic [WIDTH-1:0] read_word;

  initial begin
    string  plan;
    fault_t all [$];
    array       = new(WIDTH);
    memory      = memory_number($sformatf("%m"));
    session     = 0;
    select_last = 1'bx;
    access_last = 1'b0;
    if ($value$plusargs("mbist_faults=%s", plan)) begin
      if (!parse_plan(plan, all))
        $error("%m: malformed fault plan %s", plan);
      foreach (all[n])
        if (all[n].memory == memory)
          faults.push_back(all[n]);
    end
  end

  assign A_DOUT = read_word;

  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always @(posedge clock) begin
    logic        test_port;
    logic        enable;
    logic        write;
    logic        read;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] mask;
    logic        access;
    bit          known;

    // Data-sheet rule: no access in the cycle before or after a change of
    // the port selection
    access = (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1)) ||
             (A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1));
    known  = !$isunknown({A_BIST_EN, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN});
    if (checks_armed && known && !$isunknown(select_last) && A_BIST_EN !== select_last && (access || access_last))
      $error("%m: access next to a change of A_BIST_EN to %b (memory %0d, session %0d)", A_BIST_EN, memory, session);
    if (scan_hold && known && access)
      $error("%m: memory accessed while scan_mode is high (memory %0d)", memory);

    // Session count and planted fault
    test_port = A_BIST_EN === 1'b1;
    if (checks_armed && test_port && select_last === 1'b0)
      session++;
    array.fault_on = 0;
    if (test_port) begin
      foreach (faults[n]) begin
        if (faults[n].session == session) begin
          array.fault    = faults[n];
          array.fault_on = 1;
        end
      end
    end
    select_last = A_BIST_EN;
    access_last = known ? access : 1'b0;

    // Access through the selected port
    enable  = test_port ? A_BIST_MEN : A_MEN;
    write   = test_port ? A_BIST_WEN : A_WEN;
    read    = test_port ? A_BIST_REN : A_REN;
    address = test_port ? A_BIST_ADDR : A_ADDR;
    data    = 32'(test_port ? A_BIST_DIN : A_DIN);
    mask    = 32'(test_port ? A_BIST_BM : A_BM);
    if (enable === 1'b1 && !$isunknown(address)) begin
      if (write === 1'b1)
        array.write(address, data, mask);
      if (read === 1'b1)
        read_word <= WIDTH'(array.read(address));
    end
  end

endmodule

// ============================================================================
// Macros
// ============================================================================

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  ubr_sram_model #(.WIDTH(32)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  ubr_sram_model #(.WIDTH(16)) u_model (.*);

endmodule
