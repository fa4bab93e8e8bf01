// =====================================================================
// vtx_tb_pkg.sv: testbench settings read by the SRAM models
// =====================================================================

package vtx_tb_pkg;

  // SRAM model registration and checks
  int sram_models   = 0;
  bit sram_checks   = 1'b0;

  // Fault hooks. A read fault makes one cell read inverted or stuck. A
  // coupling fault lets a write that changes one bit of the aggressor
  // word force the same bit of the neighbouring word: a rise clears the
  // word below, a fall sets the word above. March C- finds each coupling
  // only through its address order (up elements for the first, the down
  // element 4 and the final r0 for the second). A slow precharge inverts
  // one cell's read on one port when that port read on the edge before,
  // which in March C- happens only in the final r0.
  typedef enum int {
    FLIP, STUCK_AT_0, STUCK_AT_1, RISE_CLEARS_BELOW, FALL_SETS_ABOVE, READ_AFTER_READ
  } fault_kind_t;

  typedef struct {
    int          partition;
    int          bank;
    int          address;
    int          bit_index;
    fault_kind_t kind;
    bit          port_a;
    bit          port_b;
  } fault_t;

  // Active faults of each macro kind, bank -1 for every bank
  fault_t table_faults [$];
  fault_t bank_faults  [$];

  function automatic bit fault_here(input fault_t fault, input int partition, input int bank,
                                    input int address, input bit port_b);
    return fault.partition == partition && (fault.bank < 0 || fault.bank == bank)
           && fault.address == address && (port_b ? fault.port_b : fault.port_a);
  endfunction

  // One read fault on read data
  function automatic logic [63:0] read_fault(input fault_t fault, input int partition, input int bank,
                                             input int address, input bit port_b, input bit after_read,
                                             input logic [63:0] data);
    logic [63:0] mask;
    if (!fault_here(fault, partition, bank, address, port_b)) return data;
    mask = 64'd1 << fault.bit_index;
    case (fault.kind)
      STUCK_AT_0:      return data & ~mask;
      STUCK_AT_1:      return data | mask;
      FLIP:            return data ^ mask;
      READ_AFTER_READ: return after_read ? data ^ mask : data;
      default:         return data;
    endcase
  endfunction

  // Read data through every read fault of the cell, table or bank
  function automatic logic [63:0] faulty(input bit in_bank, input int partition, input int bank,
                                         input int address, input bit port_b, input bit after_read,
                                         input logic [63:0] data);
    if (in_bank) begin
      foreach (bank_faults[index]) begin
        data = read_fault(bank_faults[index], partition, bank, address, port_b, after_read, data);
      end
    end else begin
      foreach (table_faults[index]) begin
        data = read_fault(table_faults[index], partition, bank, address, port_b, after_read, data);
      end
    end
    return data;
  endfunction

  // Coupling of one write: victim word, its bit and forced value
  function automatic bit coupled(input fault_t fault, input int partition, input int bank,
                                 input int address, input bit port_b, input int words,
                                 input logic [63:0] old_word, input logic [63:0] new_word,
                                 output int victim, output int bit_index, output logic value);
    logic was, now;
    victim    = -1;
    bit_index = fault.bit_index;
    value     = 1'b0;
    if (!fault_here(fault, partition, bank, address, port_b)) return 1'b0;
    was = old_word[fault.bit_index];
    now = new_word[fault.bit_index];
    if (fault.kind == RISE_CLEARS_BELOW && !was && now && address > 0) begin
      victim = address - 1;
      value  = 1'b0;
    end else if (fault.kind == FALL_SETS_ABOVE && was && !now && address < words - 1) begin
      victim = address + 1;
      value  = 1'b1;
    end
    return victim >= 0;
  endfunction

  function automatic int partition_of(string path);
    int partition;
    partition = -1;
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_part") begin
        partition = path[index + 6] - "0";
      end
    end
    return partition;
  endfunction

  // Bank number: the last index in the macro's instance path, escaped
  // or not: "[2]" or "\[2\]"
  function automatic int bank_of(string path);
    int bank;
    bank = -1;
    for (int index = 0; index + 2 < path.len(); index++) begin
      if (path[index] == "[" && path[index + 1] >= "0" && path[index + 1] <= "9"
          && (path[index + 2] == "]" || path[index + 2] == "\\")) begin
        bank = path[index + 1] - "0";
      end
    end
    return bank;
  endfunction

endpackage
