# Sequential equivalence of rewritten modules with their references in
# tests/cases/equiv, and one planted change in each revised copy that the proof
# must reject, so that a proof which cannot fail is seen.
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_MAC := mac_transmit_before mac_transmit rtl/host/host_port_pkg.sv rtl/asic/ddr_out.sv \
  tests/cases/equiv/mac_transmit_before.sv
EQUIV_SDRAM := sdram_controller_before sdram_controller rtl/mem/memory_path_pkg.sv \
  tests/cases/equiv/sdram_controller_before.sv

.PHONY: equiv-check
ci: equiv-check

# planted: next_word formed without the last-byte test; one bank ready bound from 1 to 2
equiv-check:
	@status=0; \
	formal/equiv.sh mac_transmit $(EQUIV_BUILD)/mac $(EQUIV_MAC) rtl/host/mac_transmit.sv || status=1; \
	formal/equiv.sh sdram_controller $(EQUIV_BUILD)/sdram $(EQUIV_SDRAM) rtl/mem/sdram_controller.sv || status=1; \
	for planted in mac sdram; do \
	  directory=$(EQUIV_BUILD)/planted_$$planted; mkdir -p $$directory; \
	  case $$planted in \
	    mac) source=rtl/host/mac_transmit.sv; edit='s/ \&\& sent != before_last_byte;/;/'; arguments="$(EQUIV_MAC)" ;; \
	    sdram) source=rtl/mem/sdram_controller.sv; edit="s/active_wait\[b\] <= 4'd1/active_wait[b] <= 4'd2/"; \
	      arguments="$(EQUIV_SDRAM)" ;; \
	  esac; \
	  sed -e "$$edit" $$source > $$directory/$$(basename $$source); \
	  if cmp -s $$source $$directory/$$(basename $$source); then \
	    echo "equiv planted $$planted: the edit does not apply"; status=1; continue; fi; \
	  if formal/equiv.sh planted_$$planted $$directory/proof $$arguments $$directory/$$(basename $$source) \
	    > $$directory/summary.txt; then \
	    echo "equiv planted $$planted: NOT caught ($$(cat $$directory/summary.txt))"; status=1; \
	  else echo "equiv planted $$planted: caught ($$(cat $$directory/summary.txt))"; fi; \
	done; \
	exit $$status
