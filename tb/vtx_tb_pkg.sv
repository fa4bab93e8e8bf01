// =====================================================================
// vtx_tb_pkg.sv: testbench settings read by the SRAM models
// =====================================================================

package vtx_tb_pkg;

  // SRAM model registration and checks
  int sram_models   = 0;
  bit sram_checks   = 1'b0;

  // Fault hooks: one cell of one macro kind reads inverted or stuck
  typedef enum int { FLIP, STUCK_AT_0, STUCK_AT_1 } fault_kind_t;

  typedef struct {
    int          partition;
    int          address;
    int          bit_index;
    fault_kind_t kind;
    bit          port_a;
    bit          port_b;
  } fault_t;

  fault_t table_fault = '{partition: -1, address: 0, bit_index: 0, kind: FLIP, port_a: 1'b1, port_b: 1'b1};
  fault_t bank_fault  = '{partition: -1, address: 0, bit_index: 0, kind: FLIP, port_a: 1'b1, port_b: 1'b1};

  function automatic logic [63:0] faulty(input fault_t fault, input int partition, input int address,
                                         input bit port_b, input logic [63:0] data);
    logic [63:0] mask;
    if (fault.partition != partition || fault.address != address || !(port_b ? fault.port_b : fault.port_a)) begin
      return data;
    end
    mask = 64'd1 << fault.bit_index;
    case (fault.kind)
      STUCK_AT_0: return data & ~mask;
      STUCK_AT_1: return data | mask;
      default:    return data ^ mask;
    endcase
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

endpackage
