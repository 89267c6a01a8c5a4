// CC-ALF shared types

package ccalf_pkg;

  // Slice descriptor
  typedef struct packed {
    logic [15:0] picture;
    logic [4:0]  slice;
    logic [5:0]  ctus;
    logic [4:0]  columns;
    logic [23:0] lambda;
    logic [3:0]  passes;
    logic        dump;
  } slice_desc_t;

  // Configuration record
  typedef struct packed {
    logic [11:0] width;
    logic [12:0] height;
    logic [23:0] lambda;
    logic [3:0]  passes;
    logic        dump;
    logic        enable;
  } config_t;

endpackage
