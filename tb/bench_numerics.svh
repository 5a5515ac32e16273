// Report data runs

// Empty layers in the last subband of a report
task automatic run_empty_layer();
  power_up();
  play_case("empty_layer");
endtask

// The driver offers every header as soon as cov_ready allows, so the next
// subband's header is taken while the subband before it is still computed
task automatic run_layer_strength();
  power_up();
  play_case("layer_strength");
endtask
