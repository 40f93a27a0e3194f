module olkhon_tb_cases;

  localparam int CASES = 20;
  localparam int INGEST_BEATS = 1280;
  localparam int EGRESS_BEATS = 1024;
  localparam int CONFIG_WORDS = 43;
  localparam int RESULT_WORDS = 13;
  localparam int PAS = 32;

  string names [CASES];
  logic [127:0] ingest [CASES*INGEST_BEATS];
  logic [127:0] egress [CASES*EGRESS_BEATS];
  logic [31:0] settings [CASES*CONFIG_WORDS];
  logic [31:0] results [CASES*RESULT_WORDS];
  logic [39:0] power [CASES*PAS];
  logic [31:0] scales [CASES];
  int missing;

  function automatic int find(string name);
    for (int c = 0; c < CASES; c++)
      if (names[c] == name) return c;
    $display("ERROR: no slot named %s in the bench", name);
    return -1;
  endfunction

  // LOAD
  // A missing file fails the run rather than leaving zeros to compare against. The case folder is
  // tests/cases unless the bench is built with CASES_DIR set, as an ECO's copy of the source is.
`define OLKHON_STRING(text) `"text`"
`ifdef CASES_DIR
`define OLKHON_CASES `OLKHON_STRING(`CASES_DIR)
`else
`define OLKHON_CASES "tests/cases"
`endif
  function automatic void load(int c, string file, string kind);
    string path;
    int fd;
    path = {`OLKHON_CASES, "/", names[c], "/", file};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot read %s", path);
      missing++;
      return;
    end
    $fclose(fd);
    case (kind)
      "ingest": $readmemh(path, ingest, c*INGEST_BEATS, c*INGEST_BEATS + INGEST_BEATS - 1);
      "egress": $readmemh(path, egress, c*EGRESS_BEATS, c*EGRESS_BEATS + EGRESS_BEATS - 1);
      "config": $readmemh(path, settings, c*CONFIG_WORDS, c*CONFIG_WORDS + CONFIG_WORDS - 1);
      "result": $readmemh(path, results, c*RESULT_WORDS, c*RESULT_WORDS + RESULT_WORDS - 1);
      "scale": $readmemh(path, scales, c, c);
      default: $readmemh(path, power, c*PAS, c*PAS + PAS - 1);
    endcase
  endfunction

  initial begin
    missing = 0;
    names[0] = "easy";
    names[1] = "workload_0";
    names[2] = "workload_1";
    names[3] = "workload_2";
    names[4] = "workload_3";
    names[5] = "conj";
    names[6] = "tight";
    names[7] = "dr4";
    names[8] = "clamp";
    names[9] = "weak";
    names[10] = "zero";
    names[11] = "parallel";
    names[12] = "ties";
    names[13] = "weak_null";
    names[14] = "weak_phases";
    names[15] = "weak_phases_clipped";
    names[16] = "weak_zero";
    names[17] = "clamp_edge";
    names[18] = "rail";
    names[19] = "rail_clipped";
    for (int c = 0; c < CASES; c++) begin
      load(c, "ingest.hex", "ingest");
      load(c, "egress.hex", "egress");
      load(c, "config.hex", "config");
      load(c, "result.hex", "result");
      load(c, "power.hex", "power");
      load(c, "scale.hex", "scale");
    end
  end

  // ACCESSORS
  function automatic logic [127:0] ingest_beat(int c, int beat);
    return ingest[c*INGEST_BEATS + beat];
  endfunction

  function automatic logic [127:0] egress_beat(int c, int beat);
    return egress[c*EGRESS_BEATS + beat];
  endfunction

  function automatic logic [31:0] setting(int c, int index);
    return settings[c*CONFIG_WORDS + index];
  endfunction

  function automatic logic [31:0] result(int c, int index);
    return results[c*RESULT_WORDS + index];
  endfunction

  // LAYER_SCALE, e_l in bits 3l+2 to 3l
  function automatic logic [31:0] layer_scale(int c);
    return scales[c];
  endfunction

  function automatic logic [39:0] pa_power(int c, int pa);
    return power[c*PAS + pa];
  endfunction

  function automatic logic [31:0] limit(int c, int pa);
    return settings[c*CONFIG_WORDS + 11 + pa];
  endfunction

  // Register address of config line n.
  function automatic logic [11:0] setting_address(int index);
    if (index < 3) return 12'h00C + 12'(4*index);
    if (index < 11) return 12'h020 + 12'(4*(index - 3));
    return 12'h080 + 12'(4*(index - 11));
  endfunction

endmodule
