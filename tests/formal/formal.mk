SBY ?= sby
FORMAL_DIR ?= $(BUILD_DIR)/formal
FORMAL_TASKS ?= prove reach

.PHONY: formal

# FLIT QUEUE
# The prove task closes by induction in seconds. The reach task finds the starved state from reset,
# which the proof allows for, and fails once that state can no longer be reached.
formal:
	@mkdir -p $(FORMAL_DIR)
	@for task in $(FORMAL_TASKS); do \
	  $(SBY) -f -d $(FORMAL_DIR)/rtr_flit_queue_$$task tests/formal/rtr_flit_queue.sby $$task > $(FORMAL_DIR)/rtr_flit_queue_$$task.log 2>&1; \
	  status=$$?; \
	  grep -E "summary: (Elapsed clock|engine|successful|  )|DONE" $(FORMAL_DIR)/rtr_flit_queue_$$task.log | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$status -ne 0 ]; then echo "formal: $$task failed, see $(FORMAL_DIR)/rtr_flit_queue_$$task.log"; exit 1; fi; \
	done
