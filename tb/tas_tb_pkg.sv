package tas_tb_pkg;

  // STREAM WORDS
  localparam int KIND_ITEM = 0;
  localparam int KIND_STOP = 1;
  localparam int KIND_END = 2;
  localparam int KIND_AFTER_HITS = 3;

  // MEMORY SIZES
  localparam int LINK_WORDS = 1 << 17;
  localparam int TRACK_WORDS = 1 << 12;
  localparam int BEAT_WORDS = 1 << 15;
  localparam int SEGMENTS = 64;

  // The bench runs from the project's root.
  localparam string CASES = "tests/cases";

  // Runs with a seed read CASES/NAME_SEED.*, others CASES/NAME.*.
  function automatic string case_prefix();
    string test;
    string name;
    int seed;
    int handle;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    name = $sformatf("%s/%s_%0d", CASES, test, seed);
    handle = $fopen({name, ".script"}, "r");
    if (handle == 0) begin
      return $sformatf("%s/%s", CASES, test);
    end
    $fclose(handle);
    return name;
  endfunction

endpackage
