# Model checks of the round protocol and the slice pipeline, and the
# write-back room proof, outside CI

.PHONY: model
model:
	MODEL_BUILD=$(CURDIR)/build/formal/models sh formal/run_models.sh

# Write-back room: the top's arbiter with bit 3 of reserved - 1 held at 0
# (mutant 107 of the top's draw) must agree with the arbiter as written, and
# the same copy with bit 2 held must not
WB_ROOM_DIR ?= $(CURDIR)/build/formal/wb_room
WB_ROOM_FILES := rtl/are_clock_gate.sv rtl/are_top_arbiter.sv rtl/are_top_chain.sv rtl/are_top_output_queue.sv \
  formal/wb_room_pair.sv formal/wb_room_check.sv formal/wb_room.sby

# $(call wb_room_copy,DIR,MASK): the sources, and the arbiter with reserved - 1 ANDed with MASK
define wb_room_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp $(WB_ROOM_FILES) $(1)/
	sed -e 's/^module are_top_arbiter #(/module are_top_arbiter_held #(/' \
	  -e "s/assign kept = beat_sent ? reserved - 4'd1 : reserved;/assign kept = beat_sent ? (reserved - 4'd1) \& 4'b$(2) : reserved;/" \
	  rtl/are_top_arbiter.sv > $(1)/are_top_arbiter_held.sv
	grep -q '^module are_top_arbiter_held' $(1)/are_top_arbiter_held.sv
	grep -q "(reserved - 4'd1) & 4'b$(2) : reserved;" $(1)/are_top_arbiter_held.sv
endef

.PHONY: wb-room-proof
wb-room-proof:
	$(call wb_room_copy,$(WB_ROOM_DIR)/held,0111)
	cd $(WB_ROOM_DIR)/held && sby -f wb_room.sby prove > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep 'DONE (PASS' $(WB_ROOM_DIR)/held/sby.log
	$(call wb_room_copy,$(WB_ROOM_DIR)/bit2,1011)
	cd $(WB_ROOM_DIR)/bit2 && if sby -f wb_room.sby bmc > sby.log 2>&1; then \
	  echo "wb-room-proof: bit 2 held passed"; exit 1; fi
	grep -m 1 'Assert failed' $(WB_ROOM_DIR)/bit2/sby.log
