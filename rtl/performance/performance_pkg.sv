package performance_pkg;

  // engine state seen by the performance counters, one value per core cycle
  typedef struct packed {
    logic scoring;
    logic held;
    logic key_gap;
    logic head_waiting;
    logic head_offered;
    logic head_rotating;
    logic head_dependency;
    logic head_page_wait;
    logic disabled;
    logic key_issue;
    logic key_masked;
  } engine_activity_t;

endpackage
