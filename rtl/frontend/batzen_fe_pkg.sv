// ============================================================================
// batzen_fe_pkg.sv: front-end constants and migration states
// ============================================================================
package batzen_fe_pkg;

  // Banks and hash
  localparam int BANKS     = 4;
  localparam int BANK_BITS = 2;
  localparam int HASH_BITS = BANK_BITS + 8;

  // Issue
  localparam int CREDITS       = 3;
  localparam int CREDIT_BITS   = 2;
  localparam int STARVE_CYCLES = 16;
  localparam int WAIT_BITS     = 5;

  // Bank round trip from the issue register to the response intake register
  localparam int BANK_ROUND_TRIP = 5;

  // Migration table
  localparam int MIGRATION_ENTRIES = 8;
  localparam int MIGRATION_BITS    = 3;
  localparam int SEQUENCE_BITS     = 24;

  localparam logic [2:0] MIGRATION_FREE       = 3'd0;
  localparam logic [2:0] MIGRATION_RESERVED   = 3'd1;
  localparam logic [2:0] MIGRATION_OPEN       = 3'd2;
  localparam logic [2:0] MIGRATION_DRAINED    = 3'd3;
  localparam logic [2:0] MIGRATION_COMMITTING = 3'd4;

endpackage
