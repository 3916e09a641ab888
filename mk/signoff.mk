# Whole sign-off: both levels to GDS, the sign-off command on each, then the
# project's own checks. One whole sign-off runs at a time.

SIGNOFF_RUN_JOBS ?= 12

.PHONY: signoff signoff-rudp_channel signoff-rudp_sender checks-signoff

signoff: signoff-rudp_channel signoff-rudp_sender checks-signoff

signoff-rudp_channel: layout
	signoff run signoff/rudp_channel.toml -j $(SIGNOFF_RUN_JOBS)

signoff-rudp_sender: layout signoff-rudp_channel
	signoff run signoff/rudp_sender.toml -j $(SIGNOFF_RUN_JOBS)

checks-signoff: signoff-rudp_sender
	$(MAKE) --no-print-directory checks checks-selftest assertions
