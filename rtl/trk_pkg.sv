// Shared types of the tracker units
package trk_pkg;

  // Block context, complete at the block's last sample and carried to every unit
  typedef struct packed {
    logic [3:0]  signal;
    logic        flagged;
    logic [2:0]  fault;
    logic [15:0] block_number;
    logic [2:0]  leak_shift;
    logic [15:0] peak_threshold;
    logic [15:0] birth_threshold;
    logic [2:0]  gate;
    logic [3:0]  death_limit;
    logic [3:0]  phase_shift;
    logic [3:0]  freq_shift;
  } block_ctx_t;

endpackage
