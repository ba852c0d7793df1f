// Shared records of the dispatcher bench
package tb_pkg;

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // codeblock finished at a stand-in partition
  class completion;
    int part;
    int ctx;
    int handle;
    int segment;
    bit forced;
    int llrs[$];
  endclass

  // descriptor load seen at a partition
  class load;
    int     part;
    int     ctx;
    int     e_part;
    int     n_code;
    int     mode;
    int     rows;
    int     gen;
    longint when;
  endclass

  completion completions[$];

  // last words taken at the stand-in decoder ports, as handle * 2 + segment
  int        words_left[$];
  load       loads[$];
  int        markers_ignored = 0;
  int        markers_taken   = 0;

  // free units per partition, kept by the stand-ins
  bit [31:0] free_map [4] = '{default: '1};
  longint    last_free = -100;

endpackage
