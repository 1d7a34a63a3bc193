MURPHI_RUN := sh model/murphi/run.sh

.PHONY: model model-tools model-merge model-bank model-faults

model: model-merge model-bank model-faults

# rumur comes from the Debian archive
model-tools:
	command -v rumur >/dev/null 2>&1 || (apt-get update -qq && apt-get install -y -qq rumur)

model-merge: model-tools
	$(MURPHI_RUN) merge merge pass
	$(MURPHI_RUN) merge merge_credit pass COLUMN_DEPTH=1
	$(MURPHI_RUN) merge merge_fifo3 pass MERGE_DEPTH=3

model-bank: model-tools
	$(MURPHI_RUN) bank bank pass

# SEEDED FAULTS
# Each run must fail on the property named here. The credit fault needs COLUMN_DEPTH 1,
# because with two rows and a span of two the credit never runs out while a hit is held.
model-faults: model-tools
	$(MURPHI_RUN) merge merge_watermark_fault 'column heads and watermarks are sound' VARIANT=1
	$(MURPHI_RUN) merge merge_compare_fault 'every period lies in the compare window|frame ended with events still in the block' VARIANT=2
	$(MURPHI_RUN) merge merge_ready_fault 'snapshot taken over an ungranted hit' VARIANT=3 COLUMN_DEPTH=1
	$(MURPHI_RUN) merge merge_clear_fault 'snapshot admitted at or beyond the frame end' VARIANT=4
	$(MURPHI_RUN) merge merge_broadcast_fault 'snapshot admitted at or beyond the frame end' VARIANT=5
	$(MURPHI_RUN) merge merge_stall_limit 'root blocked too long with events pending' STALL_LIMIT=3
	$(MURPHI_RUN) bank bank_forward_fault 'an idle bank holds exactly the increments sent, clamped|readout read a count other than the increments sent' VARIANT=1
	$(MURPHI_RUN) bank bank_coalesce_fault 'an idle bank holds exactly the increments sent, clamped|readout read a count other than the increments sent' VARIANT=2
	$(MURPHI_RUN) bank bank_bypass_fault 'an idle bank holds exactly the increments sent, clamped|readout read a count other than the increments sent' VARIANT=3
	$(MURPHI_RUN) bank bank_drain_fault 'two macro accesses at one edge' VARIANT=4
	$(MURPHI_RUN) bank bank_drain_limit 'bank did not drain' DRAIN_LIMIT=7
