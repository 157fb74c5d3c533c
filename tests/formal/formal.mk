SBY ?= sby
FORMAL_DIR ?= $(BUILD_DIR)/formal
FORMAL_TASKS ?= prove reach tie

.PHONY: formal formal-broken

# FLIT QUEUE
# The prove task closes by induction in seconds. The reach task finds the starved state from reset,
# which the proof allows for, and fails once that state can no longer be reached. The tie task finds
# a tied read slot after a cycle without a pop, the only state in which last_vc picks the read.
formal:
	@mkdir -p $(FORMAL_DIR)
	@for task in $(FORMAL_TASKS); do \
	  $(SBY) -f -d $(FORMAL_DIR)/rtr_flit_queue_$$task tests/formal/rtr_flit_queue.sby $$task > $(FORMAL_DIR)/rtr_flit_queue_$$task.log 2>&1; \
	  status=$$?; \
	  grep -E "summary: (Elapsed clock|engine|successful|  )|DONE" $(FORMAL_DIR)/rtr_flit_queue_$$task.log | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$status -ne 0 ]; then echo "formal: $$task failed, see $(FORMAL_DIR)/rtr_flit_queue_$$task.log"; exit 1; fi; \
	done

# The tie task asked for three holding words on each VC, which no VC can have and still be read,
# must end with its cover unreached.
formal-broken:
	@mkdir -p $(FORMAL_DIR)
	@$(SBY) -f -d $(FORMAL_DIR)/rtr_flit_queue_tie_broken tests/formal/rtr_flit_queue.sby tie_broken > $(FORMAL_DIR)/rtr_flit_queue_tie_broken.log 2>&1; \
	  status=$$?; \
	  grep -E "unreached|DONE" $(FORMAL_DIR)/rtr_flit_queue_tie_broken.log | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$status -eq 0 ] || ! grep -q "unreached cover statements" $(FORMAL_DIR)/rtr_flit_queue_tie_broken.log; then \
	    echo "formal-broken: tie_broken passed"; exit 1; \
	  fi
