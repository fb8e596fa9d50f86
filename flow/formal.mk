# Formal proofs that the PKT_THREAD mutants the testbench misses change no output

FORMAL_BUILD = $(BUILD_DIR)/formal
PKT_THREAD_BUILD = $(FORMAL_BUILD)/pkt_thread
PKT_THREAD_EQUAL := default_three mask_dropped mask_bit_one

# Must fail, so that a proof is seen to catch a mutant that the testbench catches
PKT_THREAD_CONTROL := priority_swapped

mutant-proofs:
	rm -rf $(PKT_THREAD_BUILD)
	python3 formal/pkt_thread/make_mutants.py --rtl rtl --models $(PLATFORM_DIR)/verilog/stdcell \
	  --out $(PKT_THREAD_BUILD)
	cp formal/pkt_thread/pkt_thread.sby formal/pkt_thread/miter.sv $(PKT_THREAD_BUILD)/
	cd $(PKT_THREAD_BUILD) && sby -j $(THREADS) pkt_thread.sby > sby.log 2>&1; \
	  grep "summary: engine\|DONE" sby.log
	@status=0; \
	for task in $(PKT_THREAD_EQUAL) $(PKT_THREAD_CONTROL); do \
	  expected=PASS; \
	  case " $(PKT_THREAD_CONTROL) " in *" $$task "*) expected=FAIL;; esac; \
	  result=$$(cut -d' ' -f1 $(PKT_THREAD_BUILD)/pkt_thread_$$task/status 2>/dev/null); \
	  if [ "$$expected" = FAIL ] && [ ! -s $(PKT_THREAD_BUILD)/pkt_thread_$$task/engine_0/trace.vcd ]; then \
	    result="$$result without a trace"; \
	  fi; \
	  echo "$$task: $${result:-no result}, expected $$expected"; \
	  [ "$$result" = "$$expected" ] || status=1; \
	done; \
	[ $$status -eq 0 ] || echo "mutant-proofs FAILED, logs in $(PKT_THREAD_BUILD)"; \
	exit $$status

.PHONY: mutant-proofs
