// Tally of the outputs watched after reset, shared by the reset-state testbenches
package reset_check_pkg;

  // A control output must be known at every sample. A data output may be unknown where its protocol allows,
  // so its unknown samples are only counted, and a rule of its own makes a sample required when one applies.
  typedef enum {CONTROL, DATA} output_kind_t;

  class output_tally;
    string names[$];
    output_kind_t kind[string];
    string rule[string];
    int samples[string];
    int unknown[string];
    int required_unknown[string];
    int wrong[string];
    string first_fault[string];

    function void add(string name, output_kind_t output_kind, string output_rule);
      names.push_back(name);
      kind[name] = output_kind;
      rule[name] = output_rule;
      samples[name] = 0;
      unknown[name] = 0;
      required_unknown[name] = 0;
      wrong[name] = 0;
      first_fault[name] = "";
    endfunction

    // An unknown data sample is a fault only where the caller marks it required.
    function void sample(string name, bit is_unknown, string when, bit required = 1'b0);
      samples[name]++;
      if (!is_unknown) return;
      unknown[name]++;
      if (kind[name] == DATA && !required) return;
      required_unknown[name]++;
      if (required_unknown[name] == 1) begin
        if (first_fault[name] == "") first_fault[name] = $sformatf("unknown %s", when);
        $error("%s is unknown %s", name, when);
      end
    endfunction

    function void expect_value(string name, bit correct, string when, string expected);
      if (correct) return;
      wrong[name]++;
      if (wrong[name] == 1 && first_fault[name] == "") begin
        first_fault[name] = $sformatf("not %s %s", expected, when);
        $error("%s is not %s %s", name, expected, when);
      end
    endfunction

    static function string column(string text, int width);
      string padded = text;
      while (padded.len() < width) padded = {padded, " "};
      return padded;
    endfunction

    // one line per output; returns the number of failing outputs
    function int report(string title);
      int failing = 0;
      $display("%s", title);
      $display("%s%s%s%s%s%s%s", column("output", 15), column("kind", 9), column("samples", 9), column("unknown", 9),
               column("wrong", 7), column("result", 8), "rule");
      foreach (names[i]) begin
        string name = names[i];
        bit failed = required_unknown[name] > 0 || wrong[name] > 0 || samples[name] == 0;
        if (failed) failing++;
        $display("%s%s%s%s%s%s%s%s", column(name, 15), column(kind[name] == CONTROL ? "control" : "data", 9),
                 column($sformatf("%0d", samples[name]), 9), column($sformatf("%0d", unknown[name]), 9),
                 column($sformatf("%0d", wrong[name]), 7), column(failed ? "FAIL" : "pass", 8), rule[name],
                 first_fault[name] == "" ? "" : {"; first ", first_fault[name]});
        if (samples[name] == 0) $error("%s was never sampled", name);
      end
      return failing;
    endfunction
  endclass

endpackage
