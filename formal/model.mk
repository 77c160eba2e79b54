# ===========================================================================
# model.mk : Murphi runs of the table update protocol
# ===========================================================================

MODEL_SRC   := formal/murphi/update_msg.m
MODEL_BUILD ?= build/murphi
RUMUR       ?= rumur
MODEL_CC    ?= cc -O2 -mcx16
MODEL_TIME  ?= 300

MODEL_FAULTS := SKIP_SYNC SKIP_DRAIN SKIP_HOLDOFF CLEAR_AFTER_WRITES \
                SKIP_BUSY_CHECK SKIP_LOAD

.PHONY: model model-safety model-liveness model-faults

model: model-safety model-liveness model-faults

# ---- safety: every frame and commit against the intended tables ----------
model-safety: $(MODEL_SRC)
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads 2 \
	  --output $(MODEL_BUILD)/safety.c $(MODEL_SRC)
	$(MODEL_CC) -o $(MODEL_BUILD)/safety $(MODEL_BUILD)/safety.c -lpthread
	timeout $(MODEL_TIME) $(MODEL_BUILD)/safety > $(MODEL_BUILD)/safety.log 2>&1 || \
	  { tail -40 $(MODEL_BUILD)/safety.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/safety.log
	grep "states," $(MODEL_BUILD)/safety.log

# ---- liveness: every update can finish, without frames --------------------
model-liveness: $(MODEL_SRC)
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  LIVENESS_RUN *\): false;/\1: true;/' $(MODEL_SRC) > $(MODEL_BUILD)/liveness.m
	grep -q "LIVENESS_RUN *: true" $(MODEL_BUILD)/liveness.m
	$(RUMUR) --deadlock-detection stuck --threads 2 \
	  --output $(MODEL_BUILD)/liveness.c $(MODEL_BUILD)/liveness.m
	$(MODEL_CC) -o $(MODEL_BUILD)/liveness $(MODEL_BUILD)/liveness.c -lpthread
	timeout $(MODEL_TIME) $(MODEL_BUILD)/liveness > $(MODEL_BUILD)/liveness.log 2>&1 || \
	  { tail -40 $(MODEL_BUILD)/liveness.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/liveness.log
	grep "states," $(MODEL_BUILD)/liveness.log

# ---- faults: each switched-on fault must give a counterexample ------------
# A fault run that times out or finds nothing fails the target.
model-faults: $(MODEL_SRC)
	mkdir -p $(MODEL_BUILD)
	for fault in $(MODEL_FAULTS); do \
	  sed "s/^\(  $$fault *\): false;/\1: true;/" $(MODEL_SRC) > $(MODEL_BUILD)/fault_$$fault.m; \
	  grep -q "^  $$fault *: true" $(MODEL_BUILD)/fault_$$fault.m || exit 1; \
	  $(RUMUR) --deadlock-detection stuck --threads 2 \
	    --output $(MODEL_BUILD)/fault_$$fault.c $(MODEL_BUILD)/fault_$$fault.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/fault_$$fault $(MODEL_BUILD)/fault_$$fault.c -lpthread || exit 1; \
	  status=0; \
	  timeout $(MODEL_TIME) $(MODEL_BUILD)/fault_$$fault > $(MODEL_BUILD)/fault_$$fault.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error trace" $(MODEL_BUILD)/fault_$$fault.log; then \
	    echo "fault $$fault: no counterexample (exit $$status)"; exit 1; \
	  fi; \
	  echo "fault $$fault: $$(grep -A2 'error trace for' $(MODEL_BUILD)/fault_$$fault.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
