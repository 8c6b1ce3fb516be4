HOST_TEST_BUILD := $(BUILD)/host_test
HOST_TEST_LIBRARY := $(BUILD)/host/libattnhost.a
HOST_TEST_ATTNCTL := $(BUILD)/host/attnctl
HOST_TEST_CC := gcc -std=c11 -O2 -Wall -Wextra -Werror -pedantic
HOST_TEST_CXX := g++ -std=c++17 -O2 -Wall -Wextra -Werror
HOST_TEST_INCLUDES := -Ihost/include -Itests/host -Imodel
HOST_TEST_HEADERS := host/include/attn_host.h host/include/attn_registers.h tests/host/check.h tests/host/fake_board.h
HOST_TEST_MODEL := model/attn_model.cpp model/attn_model_api.cpp
HOST_TEST_WRAPS := -Wl,--wrap=attn_quantize_key,--wrap=send,--wrap=sendto,--wrap=sendmsg,--wrap=write,--wrap=recv \
  -Wl,--wrap=attn_numerics_rule,--wrap=attn_numerics_check,--wrap=attn_derive_figures
HOST_TEST_NUMERICS_FAULTS := rule warning
HOST_TEST_TIMEOUT := timeout -k 10

.PHONY: host-software-unit-test host-software-protocol-test host-software-cosim-test host-software-guide-test \
  host-software-release host-software-test-build host-software-fault-check

ci: host-software-unit-test host-software-protocol-test host-software-cosim-test host-software-guide-test \
  host-software-edge-test host-import-test
release-parts: host-software-release

# objects
$(HOST_TEST_BUILD)/model.a: $(HOST_TEST_MODEL) $(wildcard model/*.h)
	@mkdir -p $(HOST_TEST_BUILD)/model
	for source in $(HOST_TEST_MODEL); do \
	  $(HOST_TEST_CXX) -Imodel -c $$source -o $(HOST_TEST_BUILD)/model/$$(basename $$source .cpp).o || exit 1; done
	rm -f $@ && ar rcs $@ $(HOST_TEST_BUILD)/model/*.o

$(HOST_TEST_BUILD)/fake_board.o: tests/host/fake_board.cpp tests/host/fake_board.h
	@mkdir -p $(@D)
	$(HOST_TEST_CXX) $(HOST_TEST_INCLUDES) -c $< -o $@

$(HOST_TEST_BUILD)/unit_c.o: tests/host/unit_c.c $(HOST_TEST_HEADERS)
	@mkdir -p $(@D)
	$(HOST_TEST_CC) -Ihost/include -c $< -o $@

# test programs, each also in planted-fault copies
$(HOST_TEST_BUILD)/unit_c: $(HOST_TEST_BUILD)/unit_c.o $(HOST_TEST_LIBRARY)
	$(HOST_TEST_CXX) -o $@ $< $(HOST_TEST_LIBRARY)

$(HOST_TEST_BUILD)/unit_c_planted: $(HOST_TEST_BUILD)/unit_c.o tests/host/planted_faults.cpp $(HOST_TEST_LIBRARY)
	$(HOST_TEST_CXX) -DPLANT_QUANTIZED_SCALE_BYTE_ORDER -o $@ $< tests/host/planted_faults.cpp $(HOST_TEST_WRAPS) \
	  $(HOST_TEST_LIBRARY)

$(HOST_TEST_BUILD)/unit_test: tests/host/unit_test.cpp $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_BUILD)/model.a \
    $(HOST_TEST_HEADERS) $(HOST_TEST_LIBRARY)
	$(HOST_TEST_CXX) $(HOST_TEST_INCLUDES) -o $@ $< $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_LIBRARY) \
	  $(HOST_TEST_BUILD)/model.a -lpthread

$(HOST_TEST_BUILD)/unit_c_numerics_%: $(HOST_TEST_BUILD)/unit_c.o tests/host/planted_faults.cpp $(HOST_TEST_LIBRARY)
	$(HOST_TEST_CXX) -DPLANT_NUMERICS_$(shell echo $* | tr a-z A-Z) -o $@ $< tests/host/planted_faults.cpp \
	  $(HOST_TEST_WRAPS) $(HOST_TEST_LIBRARY)

$(HOST_TEST_BUILD)/unit_test_numerics_%: tests/host/unit_test.cpp tests/host/planted_faults.cpp \
    $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_BUILD)/model.a $(HOST_TEST_HEADERS) $(HOST_TEST_LIBRARY)
	$(HOST_TEST_CXX) $(HOST_TEST_INCLUDES) -DPLANT_NUMERICS_$(shell echo $* | tr a-z A-Z) -o $@ $< \
	  tests/host/planted_faults.cpp $(HOST_TEST_WRAPS) $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_LIBRARY) \
	  $(HOST_TEST_BUILD)/model.a -lpthread

$(HOST_TEST_BUILD)/unit_test_counter_figures: tests/host/unit_test.cpp tests/host/planted_faults.cpp \
    $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_BUILD)/model.a $(HOST_TEST_HEADERS) $(HOST_TEST_LIBRARY)
	$(HOST_TEST_CXX) $(HOST_TEST_INCLUDES) -DPLANT_COUNTER_FIGURES -o $@ $< tests/host/planted_faults.cpp \
	  $(HOST_TEST_WRAPS) $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_LIBRARY) $(HOST_TEST_BUILD)/model.a -lpthread

$(HOST_TEST_BUILD)/protocol_test: tests/host/protocol_test.cpp $(HOST_TEST_BUILD)/fake_board.o \
    $(HOST_TEST_BUILD)/model.a $(HOST_TEST_HEADERS) $(HOST_TEST_LIBRARY)
	$(HOST_TEST_CXX) $(HOST_TEST_INCLUDES) -o $@ $< $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_LIBRARY) \
	  $(HOST_TEST_BUILD)/model.a -lpthread

$(HOST_TEST_BUILD)/protocol_test_%: tests/host/protocol_test.cpp tests/host/planted_faults.cpp \
    $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_BUILD)/model.a $(HOST_TEST_HEADERS) $(HOST_TEST_LIBRARY)
	$(HOST_TEST_CXX) $(HOST_TEST_INCLUDES) -DPLANT_$(shell echo $* | tr a-z A-Z) -o $@ $< \
	  tests/host/planted_faults.cpp $(HOST_TEST_WRAPS) $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_LIBRARY) \
	  $(HOST_TEST_BUILD)/model.a -lpthread

$(HOST_TEST_BUILD)/fake_board: tests/host/fake_board_main.cpp $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_BUILD)/model.a
	$(HOST_TEST_CXX) $(HOST_TEST_INCLUDES) -o $@ $< $(HOST_TEST_BUILD)/fake_board.o $(HOST_TEST_BUILD)/model.a -lpthread

# attnctl relinked with a planted fault, from the tool sources and the library as they stand
$(HOST_TEST_BUILD)/attnctl_scale_byte_order: $(HOST_TEST_ATTNCTL) tests/host/planted_faults.cpp
	@mkdir -p $(HOST_TEST_BUILD)/attnctl_objects
	for source in host/tools/*.cpp; do \
	  $(HOST_TEST_CXX) -Ihost/include -Ihost/tools -Ihost/lib -Imodel -c $$source \
	    -o $(HOST_TEST_BUILD)/attnctl_objects/$$(basename $$source .cpp).o || exit 1; done
	$(HOST_TEST_CXX) -o $@ $(HOST_TEST_BUILD)/attnctl_objects/*.o tests/host/planted_faults.cpp \
	  -DPLANT_SCALE_BYTE_ORDER $(HOST_TEST_WRAPS) $(HOST_TEST_LIBRARY) $(HOST_TEST_BUILD)/model_full.a -lpthread

$(HOST_TEST_BUILD)/model_full.a: $(wildcard model/*.cpp) $(wildcard model/*.h)
	@mkdir -p $(HOST_TEST_BUILD)/model_full
	for source in $(filter-out model/attn_model_main.cpp,$(wildcard model/*.cpp)); do \
	  $(HOST_TEST_CXX) -Imodel -c $$source -o $(HOST_TEST_BUILD)/model_full/$$(basename $$source .cpp).o || exit 1; done
	rm -f $@ && ar rcs $@ $(HOST_TEST_BUILD)/model_full/*.o

$(HOST_TEST_BUILD)/attnctl_scale_byte_order: $(HOST_TEST_BUILD)/model_full.a

$(HOST_TEST_BUILD)/api_link: tests/host/api_link.c $(HOST_TEST_HEADERS) host/include/attn_trace.h $(HOST_TEST_LIBRARY)
	@mkdir -p $(@D)
	$(HOST_TEST_CC) -Ihost/include -c $< -o $@.o
	$(HOST_TEST_CXX) -o $@ $@.o $(HOST_TEST_LIBRARY)

# The library and attnctl come from their own target first. A test program that does not build is
# left missing, and its run then fails, so the other programs still report.
host-software-test-build: host-software
	-$(MAKE) -k $(HOST_TEST_BUILD)/api_link $(HOST_TEST_BUILD)/unit_c $(HOST_TEST_BUILD)/unit_c_planted $(HOST_TEST_BUILD)/unit_test \
	  $(HOST_TEST_BUILD)/protocol_test $(HOST_TEST_BUILD)/protocol_test_query_order \
	  $(HOST_TEST_BUILD)/protocol_test_load_sequence $(HOST_TEST_BUILD)/protocol_test_reset_count_word \
	  $(HOST_TEST_BUILD)/fake_board $(HOST_TEST_BUILD)/unit_test_counter_figures \
	  $(foreach fault,$(HOST_TEST_NUMERICS_FAULTS),$(HOST_TEST_BUILD)/unit_c_numerics_$(fault) \
	    $(HOST_TEST_BUILD)/unit_test_numerics_$(fault))

# unit tests, the file formats through attnctl against the fake board, and the planted quantizer fault
host-software-unit-test: host-software-test-build
	@mkdir -p $(HOST_TEST_BUILD)/logs; status=0; \
	$(HOST_TEST_TIMEOUT) 60 $(HOST_TEST_BUILD)/api_link || status=1; \
	$(HOST_TEST_TIMEOUT) 60 $(HOST_TEST_BUILD)/unit_c > $(HOST_TEST_BUILD)/logs/unit_c.log 2>&1 || status=1; \
	cat $(HOST_TEST_BUILD)/logs/unit_c.log; \
	$(HOST_TEST_TIMEOUT) 120 $(HOST_TEST_BUILD)/unit_test > $(HOST_TEST_BUILD)/logs/unit_test.log 2>&1 || status=1; \
	cat $(HOST_TEST_BUILD)/logs/unit_test.log; \
	$(HOST_TEST_TIMEOUT) 300 python3 tests/host/formats_test.py --attnctl $(HOST_TEST_ATTNCTL) \
	  --fake $(HOST_TEST_BUILD)/fake_board --work $(HOST_TEST_BUILD)/formats > $(HOST_TEST_BUILD)/logs/formats.log 2>&1 \
	  || status=1; \
	grep -v '^  ok' $(HOST_TEST_BUILD)/logs/formats.log; \
	$(HOST_TEST_TIMEOUT) 60 $(HOST_TEST_BUILD)/unit_c_planted > $(HOST_TEST_BUILD)/logs/unit_c_planted.log 2>&1; \
	caught=$$(grep -c '^FAIL quantize' $(HOST_TEST_BUILD)/logs/unit_c_planted.log); \
	if [ "$$caught" -gt "$$(grep -c '^FAIL quantize' $(HOST_TEST_BUILD)/logs/unit_c.log)" ]; then \
	  echo "planted scale byte-order fault caught: $$caught quantizer checks failed"; \
	else echo "FAIL host-software-unit-test: the planted scale byte-order fault failed no more checks than the library"; \
	  status=1; fi; \
	for fault in $(HOST_TEST_NUMERICS_FAULTS); do for suite in unit_c unit_test; do \
	  $(HOST_TEST_TIMEOUT) 120 $(HOST_TEST_BUILD)/$${suite}_numerics_$$fault > $(HOST_TEST_BUILD)/logs/$${suite}_numerics_$$fault.log 2>&1; \
	  caught=$$(grep -c '^ *FAIL numerics' $(HOST_TEST_BUILD)/logs/$${suite}_numerics_$$fault.log); \
	  if [ "$$caught" -gt "$$(grep -c '^ *FAIL numerics' $(HOST_TEST_BUILD)/logs/$$suite.log)" ]; then \
	    echo "planted numerics $$fault fault caught by $$suite: $$caught checks failed"; \
	  else echo "FAIL host-software-unit-test: the planted numerics $$fault fault failed no more $$suite checks than the library"; \
	    status=1; fi; done; done; \
	$(HOST_TEST_TIMEOUT) 120 $(HOST_TEST_BUILD)/unit_test_counter_figures > $(HOST_TEST_BUILD)/logs/unit_test_counter_figures.log 2>&1; \
	caught=$$(grep -c '^ *FAIL counters' $(HOST_TEST_BUILD)/logs/unit_test_counter_figures.log); \
	if [ "$$caught" -gt "$$(grep -c '^ *FAIL counters' $(HOST_TEST_BUILD)/logs/unit_test.log)" ]; then \
	  echo "planted counter figures fault caught by unit_test: $$caught checks failed"; \
	else echo "FAIL host-software-unit-test: the planted counter figures fault failed no more unit_test checks than the library"; \
	  status=1; fi; \
	exit $$status

host-software-protocol-test: host-software-test-build
	@mkdir -p $(HOST_TEST_BUILD)/logs; status=0; \
	for fault in query_order load_sequence reset_count_word; do \
	  $(HOST_TEST_TIMEOUT) 300 $(HOST_TEST_BUILD)/protocol_test_$$fault > $(HOST_TEST_BUILD)/logs/protocol_$$fault.log 2>&1 & \
	done; \
	$(HOST_TEST_TIMEOUT) 300 $(HOST_TEST_BUILD)/protocol_test > $(HOST_TEST_BUILD)/logs/protocol_test.log 2>&1 || status=1; \
	wait; cat $(HOST_TEST_BUILD)/logs/protocol_test.log; \
	for fault in query_order load_sequence reset_count_word; do \
	  caught=$$(grep -c '^  FAILED' $(HOST_TEST_BUILD)/logs/protocol_$$fault.log); \
	  if [ "$$caught" -gt "$$(grep -c '^  FAILED' $(HOST_TEST_BUILD)/logs/protocol_test.log)" ]; then \
	    echo "planted fault $$fault caught: $$caught tests failed"; \
	  else echo "FAIL host-software-protocol-test: the planted fault $$fault failed no more tests than the library"; \
	    status=1; fi; \
	done; exit $$status

# co-simulation through the testbench bridge, three runs side by side
HOST_TEST_TB ?= $(BUILD)/tb/obj/tb_top
HOST_TEST_COSIM := $(HOST_TEST_TIMEOUT) 600 python3 tests/host/cosim_test.py --tb $(HOST_TEST_TB) \
  --attnctl $(HOST_TEST_ATTNCTL) --wall-s 500

# a free pair of UDP ports for each run, so that runs on one machine never share one
HOST_TEST_FREE_PORT := $$(python3 tests/host/free_port.py)

.PHONY: host-cosim-steps host-cosim-resume host-cosim-trace

host-software-cosim-test: host-software $(HOST_TEST_TB) $(HOST_TEST_BUILD)/attnctl_scale_byte_order
	@mkdir -p $(HOST_TEST_BUILD)/logs
	python3 tests/host/cosim_test.py selftest > $(HOST_TEST_BUILD)/logs/cosim_selftest.log 2>&1; \
	  status=$$?; tail -1 $(HOST_TEST_BUILD)/logs/cosim_selftest.log; exit $$status
	$(MAKE) -j3 --no-print-directory host-cosim-steps host-cosim-resume host-cosim-trace

host-cosim-steps:
	$(HOST_TEST_COSIM) steps --planted $(HOST_TEST_BUILD)/attnctl_scale_byte_order --port $(HOST_TEST_FREE_PORT) \
	  --work $(HOST_TEST_BUILD)/cosim/steps > $(HOST_TEST_BUILD)/logs/cosim_steps.log 2>&1; \
	  status=$$?; cat $(HOST_TEST_BUILD)/logs/cosim_steps.log; exit $$status

host-cosim-trace:
	$(HOST_TEST_COSIM) trace --port $(HOST_TEST_FREE_PORT) --work $(HOST_TEST_BUILD)/cosim/trace \
	  > $(HOST_TEST_BUILD)/logs/cosim_trace.log 2>&1; status=$$?; cat $(HOST_TEST_BUILD)/logs/cosim_trace.log; exit $$status

host-cosim-resume:
	ports=$$(python3 tests/host/free_port.py 2); \
	$(HOST_TEST_COSIM) resume --port $${ports% *} --proxy-port $${ports#* } --work $(HOST_TEST_BUILD)/cosim/resume \
	  > $(HOST_TEST_BUILD)/logs/cosim_resume.log 2>&1; status=$$?; cat $(HOST_TEST_BUILD)/logs/cosim_resume.log; exit $$status

# resets, rewritten pages and cut drains under the library, and planted checksums in the bridge, side by side
HOST_TEST_EDGE := $(HOST_TEST_TIMEOUT) 420 python3 tests/host/cosim_reset_test.py --tb $(HOST_TEST_TB) \
  --attnctl $(HOST_TEST_ATTNCTL) --driver $(HOST_TEST_BUILD)/cosim_driver --wall-s 380
HOST_TEST_EDGE_RUNS := host-edge-core host-edge-sdram host-edge-board host-edge-conflict host-edge-drain \
  host-edge-sdram-planted host-edge-checksum-udp host-edge-checksum-ip

.PHONY: host-software-edge-test $(HOST_TEST_EDGE_RUNS)

$(HOST_TEST_BUILD)/cosim_driver: tests/host/cosim_driver.cpp $(HOST_TEST_HEADERS) $(HOST_TEST_LIBRARY)
	@mkdir -p $(@D)
	$(HOST_TEST_CXX) -Ihost/include -o $@ $< $(HOST_TEST_LIBRARY)

$(HOST_TEST_BUILD)/cosim_driver_load_sequence: tests/host/cosim_driver.cpp tests/host/planted_faults.cpp \
    $(HOST_TEST_HEADERS) $(HOST_TEST_LIBRARY)
	@mkdir -p $(@D)
	$(HOST_TEST_CXX) -Ihost/include -DPLANT_LOAD_SEQUENCE -o $@ $< tests/host/planted_faults.cpp $(HOST_TEST_WRAPS) \
	  $(HOST_TEST_LIBRARY)

host-software-edge-test: host-software $(HOST_TEST_TB) $(HOST_TEST_BUILD)/cosim_driver \
    $(HOST_TEST_BUILD)/cosim_driver_load_sequence
	@mkdir -p $(HOST_TEST_BUILD)/logs
	$(MAKE) -j4 -k --no-print-directory $(HOST_TEST_EDGE_RUNS)

host-edge-core host-edge-board host-edge-conflict host-edge-drain: host-edge-%:
	$(HOST_TEST_EDGE) $* --work $(HOST_TEST_BUILD)/edge/$* \
	  > $(HOST_TEST_BUILD)/logs/edge_$*.log 2>&1; status=$$?; cat $(HOST_TEST_BUILD)/logs/edge_$*.log; exit $$status

host-edge-sdram:
	$(HOST_TEST_EDGE) sdram --work $(HOST_TEST_BUILD)/edge/sdram \
	  > $(HOST_TEST_BUILD)/logs/edge_sdram.log 2>&1; status=$$?; cat $(HOST_TEST_BUILD)/logs/edge_sdram.log; exit $$status

# the driver linked with every load after the second sent one sequence late must fail the sdram run
host-edge-sdram-planted:
	$(HOST_TEST_EDGE) sdram --driver $(HOST_TEST_BUILD)/cosim_driver_load_sequence \
	  --work $(HOST_TEST_BUILD)/edge/sdram_planted > $(HOST_TEST_BUILD)/logs/edge_sdram_planted.log 2>&1; \
	  status=$$?; grep -v '^  ok' $(HOST_TEST_BUILD)/logs/edge_sdram_planted.log | tail -12; \
	  if [ $$status -eq 0 ]; then echo "FAIL host-edge-sdram-planted: the planted load sequence fault passed"; exit 1; \
	  else echo "host-edge-sdram-planted: the planted load sequence fault fails the run as it must"; fi

# a frame built with a wrong checksum must fail the run, reported by the bridge's own check
host-edge-checksum-udp host-edge-checksum-ip: host-edge-checksum-%:
	$(HOST_TEST_TIMEOUT) 300 python3 tests/cases/bridge/bridge_smoke.py $(HOST_TEST_TB) \
	  --port $(HOST_TEST_FREE_PORT) --plant-checksum $* --log $(HOST_TEST_BUILD)/logs/edge_checksum_$*_tb.log \
	  > $(HOST_TEST_BUILD)/logs/edge_checksum_$*.log 2>&1; status=$$?; cat $(HOST_TEST_BUILD)/logs/edge_checksum_$*.log; \
	  exit $$status

# board resets in mid-load and mid-step, rx, tx and usb resets, and the key cache and core reset counts
# under the library, with a recovery that skips the reload, a driver that sends loads late and a library
# that never sees RESET_COUNT move, each of which must fail
HOST_TEST_RESET_RUNS := host-reset-board_cut host-reset-domains host-reset-keycache host-reset-board_cut-planted \
  host-reset-domains-planted host-reset-keycache-planted

.PHONY: host-software-reset-test $(HOST_TEST_RESET_RUNS)

ci: host-software-reset-test

$(HOST_TEST_BUILD)/cosim_driver_frozen_count: tests/host/cosim_driver.cpp tests/host/cosim_planted.cpp \
    $(HOST_TEST_HEADERS) $(HOST_TEST_LIBRARY)
	@mkdir -p $(@D)
	$(HOST_TEST_CXX) -Ihost/include -o $@ $< tests/host/cosim_planted.cpp -Wl,--wrap=recv $(HOST_TEST_LIBRARY)

host-software-reset-test: host-software $(HOST_TEST_TB) $(HOST_TEST_BUILD)/cosim_driver \
    $(HOST_TEST_BUILD)/cosim_driver_load_sequence $(HOST_TEST_BUILD)/cosim_driver_frozen_count
	@mkdir -p $(HOST_TEST_BUILD)/logs
	$(MAKE) -j4 -k --no-print-directory $(HOST_TEST_RESET_RUNS)

host-reset-board_cut host-reset-domains host-reset-keycache: host-reset-%:
	$(HOST_TEST_EDGE) $* --work $(HOST_TEST_BUILD)/reset/$* \
	  > $(HOST_TEST_BUILD)/logs/reset_$*.log 2>&1; status=$$?; cat $(HOST_TEST_BUILD)/logs/reset_$*.log; exit $$status

host-reset-board_cut-planted host-reset-domains-planted: host-reset-%-planted:
	$(HOST_TEST_EDGE) $* $(if $(filter board_cut,$*),--plant no-reload,--driver $(HOST_TEST_BUILD)/cosim_driver_load_sequence) \
	  --work $(HOST_TEST_BUILD)/reset/$*_planted > $(HOST_TEST_BUILD)/logs/reset_$*_planted.log 2>&1; \
	  status=$$?; grep '^  FAIL\|^PASS\|^FAIL' $(HOST_TEST_BUILD)/logs/reset_$*_planted.log | tail -12; \
	  if [ $$status -eq 0 ]; then echo "FAIL host-reset-$*-planted: the planted fault passed"; exit 1; fi; \
	  if ! grep -q '^  ok $*: the driver ran its script' $(HOST_TEST_BUILD)/logs/reset_$*_planted.log || \
	    ! grep -q '^  ok testbench verdict PASS bridge' $(HOST_TEST_BUILD)/logs/reset_$*_planted.log; then \
	    echo "FAIL host-reset-$*-planted: the run did not complete"; exit 1; fi; \
	  echo "host-reset-$*-planted: the planted fault fails the run as it must"

# both review cases must fail by their own checks
host-reset-keycache-planted:
	$(HOST_TEST_EDGE) keycache --driver $(HOST_TEST_BUILD)/cosim_driver_frozen_count \
	  --work $(HOST_TEST_BUILD)/reset/keycache_planted > $(HOST_TEST_BUILD)/logs/reset_keycache_planted.log 2>&1; \
	  grep '^  FAIL\|^PASS\|^FAIL' $(HOST_TEST_BUILD)/logs/reset_keycache_planted.log | tail -12; \
	  if ! grep -q '^  ok keycache: the driver ran its script' $(HOST_TEST_BUILD)/logs/reset_keycache_planted.log || \
	    ! grep -q '^  ok testbench verdict PASS bridge' $(HOST_TEST_BUILD)/logs/reset_keycache_planted.log; then \
	    echo "FAIL host-reset-keycache-planted: the run did not complete"; exit 1; fi; \
	  for case in D17 D18; do \
	    if ! grep -q "^  FAIL .*($$case): the declaration fails" $(HOST_TEST_BUILD)/logs/reset_keycache_planted.log; then \
	      echo "FAIL host-reset-keycache-planted: a library blind to RESET_COUNT passes the $$case check"; exit 1; fi; \
	  done; echo "host-reset-keycache-planted: a library blind to RESET_COUNT fails the D17 and D18 checks as it must"

# an imported full context of both heads, compared with the model and the reference, and the performance
# counters against the run's keys and steps; a short import runs in ci with an expected key count one too
# high, which must fail
HOST_TEST_IMPORT := $(HOST_TEST_TIMEOUT) 3600 python3 tests/host/cosim_import_test.py --tb $(HOST_TEST_TB) \
  --attnctl $(HOST_TEST_ATTNCTL)

.PHONY: host-software-import-test host-import-full

ci: host-software-import-test
release-parts: host-import-full

host-software-import-test: host-software $(HOST_TEST_TB)
	@mkdir -p $(HOST_TEST_BUILD)/logs
	$(HOST_TEST_IMPORT) --tokens 256 --work $(HOST_TEST_BUILD)/import/short > $(HOST_TEST_BUILD)/logs/import_short.log 2>&1; \
	  status=$$?; grep -v '^  ok' $(HOST_TEST_BUILD)/logs/import_short.log | grep -v '^  engine\|^  step'; \
	  $(HOST_TEST_IMPORT) --tokens 256 --plant keys --work $(HOST_TEST_BUILD)/import/planted \
	    > $(HOST_TEST_BUILD)/logs/import_planted.log 2>&1; \
	  if grep -q '^  FAIL stats after the run: keys_scored 0 ' $(HOST_TEST_BUILD)/logs/import_planted.log; then \
	    echo "host-software-import-test: the planted key count fails the counter check as it must"; \
	  else echo "FAIL host-software-import-test: the planted key count passed"; status=1; fi; exit $$status

host-import-full: host-software $(HOST_TEST_TB)
	@mkdir -p $(HOST_TEST_BUILD)/logs
	$(HOST_TEST_IMPORT) --work $(HOST_TEST_BUILD)/import/full > $(HOST_TEST_BUILD)/logs/import_full.log 2>&1; \
	  status=$$?; grep -v '^  ok' $(HOST_TEST_BUILD)/logs/import_full.log; exit $$status

$(HOST_TEST_BUILD)/release_run: tests/host/release_run.cpp $(HOST_TEST_HEADERS) $(HOST_TEST_LIBRARY)
	@mkdir -p $(@D)
	$(HOST_TEST_CXX) -Ihost/include -o $@ $< $(HOST_TEST_LIBRARY)

# a full context of both heads, decode steps over it with loads beside them, rates at the engines
host-software-release: host-software $(HOST_TEST_TB) $(HOST_TEST_BUILD)/release_run
	@mkdir -p $(HOST_TEST_BUILD)/logs
	$(HOST_TEST_TIMEOUT) 7200 python3 tests/host/cosim_test.py release --tb $(HOST_TEST_TB) \
	  --attnctl $(HOST_TEST_ATTNCTL) --release-run $(HOST_TEST_BUILD)/release_run --wall-s 7000 --port $(HOST_TEST_FREE_PORT) \
	  --work $(HOST_TEST_BUILD)/release > $(HOST_TEST_BUILD)/logs/release.log 2>&1; \
	  status=$$?; cat $(HOST_TEST_BUILD)/logs/release.log; exit $$status

# the user guide's console examples, in order, against the co-simulated device
host-software-guide-test: host-software $(HOST_TEST_TB)
	@mkdir -p $(HOST_TEST_BUILD)/logs
	python3 tests/host/guide_test.py selftest > $(HOST_TEST_BUILD)/logs/guide_selftest.log 2>&1; \
	  status=$$?; tail -1 $(HOST_TEST_BUILD)/logs/guide_selftest.log; exit $$status
	rm -rf $(HOST_TEST_BUILD)/guide
	$(HOST_TEST_TIMEOUT) 900 python3 tests/host/guide_test.py doc/user_guide.rst --tb $(HOST_TEST_TB) --root . --bin $(BUILD)/host \
	  --port $(HOST_TEST_FREE_PORT) --work $(HOST_TEST_BUILD)/guide > $(HOST_TEST_BUILD)/logs/guide.log 2>&1; \
	  status=$$?; cat $(HOST_TEST_BUILD)/logs/guide.log; exit $$status
