HOST_IMPORT_BUILD := $(BUILD)/host_import
HOST_IMPORT_CXX := g++ -std=c++17 -O2 -Wall -Wextra -Werror
HOST_IMPORT_ATTNCTL := $(BUILD)/host/attnctl
HOST_IMPORT_FAKE := $(BUILD)/host_test/fake_board
HOST_IMPORT_TIMEOUT := timeout -k 10

# Each planted reader fault is a copy of host/tools/npy.cpp edited by one expression, and the reader
# test must fail on it.
HOST_IMPORT_READER_FAULTS := byte_order_ignored fortran_order_ignored truncation_accepted half_subnormal
HOST_IMPORT_EDIT_byte_order_ignored := s/^  if (big_endian)$$/  if (false)/
HOST_IMPORT_EDIT_fortran_order_ignored := s/if (fortran_order \&\& shape.size() > 1) {/if (false) {/
HOST_IMPORT_EDIT_truncation_accepted := s/if (held < needed)/if (held + 4 < needed)/
HOST_IMPORT_EDIT_half_subnormal := s/std::max(exponent, 1) - 25/exponent - 25/
# the planted import fault takes an inverse frequency as half turns, and the import test must fail
HOST_IMPORT_EDIT_half_turns := s|inverse_frequency / (2 \* M_PI)|inverse_frequency / M_PI|

.PHONY: host-import-test

$(HOST_IMPORT_BUILD)/npy_test.o: tests/host/npy_test.cpp host/tools/npy.h
	@mkdir -p $(@D)
	$(HOST_IMPORT_CXX) -Ihost/tools -c $< -o $@

$(HOST_IMPORT_BUILD)/npy_test: $(HOST_IMPORT_BUILD)/npy_test.o host/tools/npy.cpp host/tools/npy.h
	$(HOST_IMPORT_CXX) -Ihost/tools -o $@ $< host/tools/npy.cpp

# arrays written at test time by the project's own generator
$(HOST_IMPORT_BUILD)/arrays.stamp: tools/write_npy.py
	rm -rf $(HOST_IMPORT_BUILD)/arrays && mkdir -p $(HOST_IMPORT_BUILD)/arrays
	python3 tools/write_npy.py patterns $(HOST_IMPORT_BUILD)/arrays/patterns
	python3 tools/write_npy.py malformed $(HOST_IMPORT_BUILD)/arrays/malformed
	touch $@

# attnctl relinked with a planted copy of the import command
$(HOST_IMPORT_BUILD)/attnctl_half_turns: host/tools/import_command.cpp $(HOST_IMPORT_ATTNCTL)
	@mkdir -p $(HOST_IMPORT_BUILD)/half_turns
	sed -e '$(HOST_IMPORT_EDIT_half_turns)' $< > $(HOST_IMPORT_BUILD)/half_turns/import_command.cpp
	if cmp -s $< $(HOST_IMPORT_BUILD)/half_turns/import_command.cpp; then \
	  echo "import fault half_turns: the edit does not apply"; exit 1; fi
	$(HOST_IMPORT_CXX) -Ihost/include -Ihost/tools -Imodel -c $(HOST_IMPORT_BUILD)/half_turns/import_command.cpp \
	  -o $(HOST_IMPORT_BUILD)/half_turns/import_command.o
	$(HOST_IMPORT_CXX) -o $@ $(HOST_IMPORT_BUILD)/half_turns/import_command.o \
	  $(filter-out %/import_command.o,$(wildcard $(BUILD)/host/obj/tools/*.o)) $(BUILD)/host/obj/model/*.o \
	  $(BUILD)/host/libattnhost.a

host-import-test: host-software $(HOST_IMPORT_BUILD)/npy_test $(HOST_IMPORT_BUILD)/arrays.stamp $(HOST_IMPORT_FAKE) \
    $(HOST_IMPORT_BUILD)/attnctl_half_turns
	@mkdir -p $(HOST_IMPORT_BUILD)/logs; status=0; arrays=$(HOST_IMPORT_BUILD)/arrays; \
	$(HOST_IMPORT_TIMEOUT) 60 $(HOST_IMPORT_BUILD)/npy_test $$arrays/patterns $$arrays/malformed \
	  > $(HOST_IMPORT_BUILD)/logs/npy_test.log 2>&1 || status=1; \
	cat $(HOST_IMPORT_BUILD)/logs/npy_test.log; \
	rm -rf $(HOST_IMPORT_BUILD)/work; \
	$(HOST_IMPORT_TIMEOUT) 300 python3 tests/host/import_test.py --attnctl $(HOST_IMPORT_ATTNCTL) \
	  --fake $(HOST_IMPORT_FAKE) --work $(HOST_IMPORT_BUILD)/work > $(HOST_IMPORT_BUILD)/logs/import_test.log 2>&1 \
	  || status=1; \
	grep -v '^  ok' $(HOST_IMPORT_BUILD)/logs/import_test.log; \
	for name in $(HOST_IMPORT_READER_FAULTS); do \
	  directory=$(HOST_IMPORT_BUILD)/fault/$$name; rm -rf $$directory; mkdir -p $$directory; \
	  case $$name in \
	    byte_order_ignored) edit='$(HOST_IMPORT_EDIT_byte_order_ignored)' ;; \
	    fortran_order_ignored) edit='$(HOST_IMPORT_EDIT_fortran_order_ignored)' ;; \
	    truncation_accepted) edit='$(HOST_IMPORT_EDIT_truncation_accepted)' ;; \
	    half_subnormal) edit='$(HOST_IMPORT_EDIT_half_subnormal)' ;; \
	  esac; \
	  sed -e "$$edit" host/tools/npy.cpp > $$directory/npy.cpp; \
	  if cmp -s host/tools/npy.cpp $$directory/npy.cpp; then \
	    echo "FAIL reader fault $$name: the edit does not apply"; status=1; continue; fi; \
	  if ! $(HOST_IMPORT_CXX) -Ihost/tools -o $$directory/npy_test $(HOST_IMPORT_BUILD)/npy_test.o $$directory/npy.cpp \
	      > $$directory/build.log 2>&1; then \
	    echo "FAIL reader fault $$name: does not build"; cat $$directory/build.log; status=1; continue; fi; \
	  $(HOST_IMPORT_TIMEOUT) 60 $$directory/npy_test $$arrays/patterns $$arrays/malformed > $$directory/test.log 2>&1; \
	  caught=$$(grep -c '^  FAIL npy' $$directory/test.log); \
	  if [ "$${caught:-0}" -gt 0 ] && grep -q '^FAIL npy reader' $$directory/test.log; then \
	    echo "planted reader fault $$name caught: $$caught checks failed"; \
	  else echo "FAIL reader fault $$name: the reader test passed"; status=1; fi; \
	done; \
	rm -rf $(HOST_IMPORT_BUILD)/fault/half_turns && mkdir -p $(HOST_IMPORT_BUILD)/fault/half_turns; \
	$(HOST_IMPORT_TIMEOUT) 300 python3 tests/host/import_test.py --attnctl $(HOST_IMPORT_BUILD)/attnctl_half_turns \
	  --fake $(HOST_IMPORT_FAKE) --work $(HOST_IMPORT_BUILD)/fault/half_turns/work \
	  > $(HOST_IMPORT_BUILD)/fault/half_turns/test.log 2>&1; \
	caught=$$(grep -c 'FAIL .*PHASE_INCREMENT' $(HOST_IMPORT_BUILD)/fault/half_turns/test.log); \
	if [ "$${caught:-0}" -gt 0 ]; then echo "planted import fault half_turns caught: $$caught increment checks failed"; \
	else echo "FAIL import fault half_turns: no increment check failed"; status=1; fi; \
	exit $$status
