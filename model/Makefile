# Murphi models of the Hake-SF protocol and pipeline, run outside CI
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
THREADS ?= 4
SECONDS_LIMIT ?= 300
CC_MODEL := cc -O2 -mcx16
.DEFAULT_GOAL := model

# One verifier at a time, since each takes THREADS cores
.NOTPARALLEL:
.PHONY: model broken install-rumur clean

# Runs that must pass: name, model and the constants changed from the file
MODEL_RUNS := msg msg_two_ways pipe pipe_three_sets

msg.model := hake_msg.m
msg_two_ways.model := hake_msg.m
msg_two_ways.set := WAYS=2
pipe.model := hake_pipe.m
pipe_three_sets.model := hake_pipe.m
pipe_three_sets.set := SETS=3 RESULT_SLOTS=3 CAPPED_ARRIVALS=false

# Broken runs: each must stop on its own message
BROKEN_RUNS := msg_snoop_first msg_snoop_first_unchecked msg_no_go_order \
  msg_go_order_victims_only msg_go_order_victims_only_unchecked msg_early_go \
  msg_no_downgrade msg_host_cache_id msg_victim_kind msg_device_waits \
  msg_device_waits_liveness \
  pipe_no_issue_compare pipe_no_issue_compare_unchecked pipe_no_recompare \
  pipe_no_write_slot pipe_cap_waiting_only pipe_victim_unblocked pipe_sticky_block

msg_snoop_first.model := hake_msg.m
msg_snoop_first.set := FAULT_SNOOP_FIRST=true
msg_snoop_first.expect := a snoop overtook an earlier GO

msg_snoop_first_unchecked.model := hake_msg.m
msg_snoop_first_unchecked.set := FAULT_SNOOP_FIRST=true CHECK_ORDER=false
msg_snoop_first_unchecked.expect := invariant "every device that holds a line is in the filter" failed

msg_no_go_order.model := hake_msg.m
msg_no_go_order.set := FAULT_NO_GO_ORDER=true
msg_no_go_order.expect := a snoop overtook an earlier GO

msg_go_order_victims_only.model := hake_msg.m
msg_go_order_victims_only.set := FAULT_GO_ORDER_VICTIMS_ONLY=true
msg_go_order_victims_only.expect := a snoop overtook an earlier GO

msg_go_order_victims_only_unchecked.model := hake_msg.m
msg_go_order_victims_only_unchecked.set := FAULT_GO_ORDER_VICTIMS_ONLY=true CHECK_ORDER=false
msg_go_order_victims_only_unchecked.expect := invariant "every device that holds a line is in the filter" failed

msg_early_go.model := hake_msg.m
msg_early_go.set := FAULT_EARLY_GO=true
msg_early_go.expect := invariant "at most one owner, and no sharer beside it" failed

msg_no_downgrade.model := hake_msg.m
msg_no_downgrade.set := FAULT_NO_DOWNGRADE=true
msg_no_downgrade.expect := a result misses the owner

msg_host_cache_id.model := hake_msg.m
msg_host_cache_id.set := FAULT_HOST_CACHE_ID=true
msg_host_cache_id.expect := a result misses a holder

msg_victim_kind.model := hake_msg.m
msg_victim_kind.set := FAULT_VICTIM_KIND=true
msg_victim_kind.expect := unexpected result response

msg_device_waits.model := hake_msg.m
msg_device_waits.set := FAULT_DEVICE_WAITS=true
msg_device_waits.expect := deadlock

# Without the deadlock check, the same fault must break the liveness property.
# A liveness error is found only after the whole search, so its first error
# does not depend on the thread count.
msg_device_waits_liveness.model := hake_msg.m
msg_device_waits_liveness.set := FAULT_DEVICE_WAITS=true
msg_device_waits_liveness.options := --deadlock-detection off
msg_device_waits_liveness.expect := liveness property "every request completes" violated

pipe_no_issue_compare.model := hake_pipe.m
pipe_no_issue_compare.set := FAULT_NO_ISSUE_COMPARE=true
pipe_no_issue_compare.expect := invariant "no slice holds two lookups to one set in flight" failed

pipe_no_issue_compare_unchecked.model := hake_pipe.m
pipe_no_issue_compare_unchecked.set := FAULT_NO_ISSUE_COMPARE=true CHECK_IN_FLIGHT=false
pipe_no_issue_compare_unchecked.expect := a read sees a set before an earlier lookup wrote it

pipe_no_recompare.model := hake_pipe.m
pipe_no_recompare.set := FAULT_NO_RECOMPARE=true
pipe_no_recompare.expect := invariant "no slice holds two lookups to one set in flight" failed

pipe_no_write_slot.model := hake_pipe.m
pipe_no_write_slot.set := FAULT_NO_WRITE_SLOT=true
pipe_no_write_slot.expect := a way sees a read and a write in one cycle

pipe_cap_waiting_only.model := hake_pipe.m
pipe_cap_waiting_only.set := FAULT_CAP_WAITING_ONLY=true
pipe_cap_waiting_only.expect := invariant "waiting entries stay within the cap" failed

pipe_victim_unblocked.model := hake_pipe.m
pipe_victim_unblocked.set := FAULT_VICTIM_UNBLOCKED=true
pipe_victim_unblocked.expect := invariant "no lookup runs on a line that waits for snoop responses" failed

pipe_sticky_block.model := hake_pipe.m
pipe_sticky_block.set := FAULT_STICKY_BLOCK=true
pipe_sticky_block.expect := deadlock

model: $(addprefix run-,$(MODEL_RUNS))

broken: $(addprefix break-,$(BROKEN_RUNS))

# Copy the model with its constants changed, generate the verifier and compile it
define build_verifier
	@mkdir -p $(BUILD)
	@cp $($*.model) $(BUILD)/$*.m
	@for setting in $($*.set); do \
	  key=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$key: [^;]*;/  $$key: $$value;/" $(BUILD)/$*.m; \
	  grep -q "^  $$key: $$value;" $(BUILD)/$*.m \
	    || { echo "$*: $$key is not a constant of $($*.model)"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(threads) $($*.options) --output $(BUILD)/$*.c $(BUILD)/$*.m
	@$(CC_MODEL) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
endef

# A clean run must finish in time with no error and every cover reached
run-%: threads = $(THREADS)
run-%: install-rumur
	$(build_verifier)
	@cd $(BUILD) && start=$$(date +%s); \
	  timeout $(SECONDS_LIMIT) ./$* > $*.log; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $*.log; then \
	    echo "$*: FAIL, exit $$status after $$seconds s, see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  echo "$*: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired' $*.log), $$seconds s"

# A broken run must stop with its expected message, not on a time-out. One
# thread keeps the search breadth-first, so the trace is a shortest one and the
# first error found is always the same.
break-%: threads = 1
break-%: install-rumur
	$(build_verifier)
	@cd $(BUILD) && timeout $(SECONDS_LIMIT) ./$* > $*.log; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF '$($*.expect)' $*.log; then \
	    echo '$*: FAIL, exit '$$status' without the message: $($*.expect)'; exit 1; \
	  fi; \
	  echo '$*: fails as expected: $($*.expect)'

install-rumur:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

clean:
	rm -rf $(BUILD)
