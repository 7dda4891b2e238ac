# Protocol model checks

MODEL_DIR := $(BUILD)/model
MODEL_SOURCE := model/forwarding.m model/check.sh
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CHECK := MODEL_THREADS=$(MODEL_THREADS) MODEL_SECONDS=$(MODEL_SECONDS) model/check.sh $(MODEL_DIR)

.PHONY: model model-broken

# Run each size of the forwarding model
model: $(MODEL_SOURCE)
	@command -v rumur > /dev/null || { echo "MODEL: rumur is not installed (apt-get install rumur)"; exit 1; }
	$(MODEL_CHECK) reset pass DRIVE1_LATE=0
	$(MODEL_CHECK) retries pass BIT_ERRORS=2 HOST_RESETS=0 DRIVE1_LATE=0
	$(MODEL_CHECK) queues pass DRIVE0_FISES=2 BIT_ERRORS=0 HOST_RESETS=0 DRIVE1_LATE=0
	$(MODEL_CHECK) outside pass OUTSIDE_PROTOCOL=1 HOST_RESETS=0
	$(MODEL_CHECK) window_overflow pass DRIVE0_FISES=3 BIT_ERRORS=0 HOST_RESETS=0 DRIVE1_LATE=0
	$(MODEL_CHECK) port_down pass PORT_DOWNS=1 HOST_RESETS=0 DRIVE1_LATE=0
	@echo "MODEL: every run passed"

# Show that each broken variant is caught, and that the runs reach each new case
model-broken: $(MODEL_SOURCE)
	@command -v rumur > /dev/null || { echo "MODEL: rumur is not installed (apt-get install rumur)"; exit 1; }
	$(MODEL_CHECK) broken_local_ok "every FIS in hand has exactly one owner" VARIANT=1
	$(MODEL_CHECK) broken_collision_count "lost only after the retry limit" VARIANT=2 HOST_RESETS=0
	$(MODEL_CHECK) broken_reset_keeps_drive_fis "before a host link reset" VARIANT=3 BIT_ERRORS=0
	$(MODEL_CHECK) broken_no_fallback "deadlock" VARIANT=4 OUTSIDE_PROTOCOL=1 BIT_ERRORS=0 HOST_RESETS=0
	$(MODEL_CHECK) broken_crc_regenerated "damaged FIS was accepted" VARIANT=5 HOST_RESETS=0
	$(MODEL_CHECK) broken_narrow_fallback "deadlock" VARIANT=6 DRIVE0_FISES=3 BIT_ERRORS=0 HOST_RESETS=0
	$(MODEL_CHECK) broken_old_rule "lost to a collision alone" VARIANT=7 BIT_ERRORS=0 HOST_RESETS=0 DRIVE1_LATE=0
	$(MODEL_CHECK) broken_no_reserved_entry "lost to a collision alone" VARIANT=8 DRIVE0_FISES=2 BIT_ERRORS=0 HOST_RESETS=0
	$(MODEL_CHECK) broken_port_down_hangs "deadlock" VARIANT=9 PORT_DOWNS=1 BIT_ERRORS=0 HOST_RESETS=0
	$(MODEL_CHECK) reach_overflow "displaced by overflow" REACH=4 DRIVE0_FISES=3 BIT_ERRORS=0 HOST_RESETS=0 DRIVE1_LATE=0
	$(MODEL_CHECK) reach_port_down "ended by its port going down" REACH=5 PORT_DOWNS=1 HOST_RESETS=0 DRIVE1_LATE=0
	$(MODEL_CHECK) reach_watchdog "ended by the watchdog" REACH=6 BIT_ERRORS=2 HOST_RESETS=0 DRIVE1_LATE=0
	$(MODEL_CHECK) reach_reserved_entry "in the reserved entry" REACH=1 DRIVE0_FISES=2 BIT_ERRORS=0 HOST_RESETS=0 DRIVE1_LATE=0
	$(MODEL_CHECK) reach_displaced "displaced by a drive Data FIS" REACH=2 OUTSIDE_PROTOCOL=1 HOST_RESETS=0
	$(MODEL_CHECK) reach_bit_error "given up after a bit error" REACH=3 BIT_ERRORS=2 HOST_RESETS=0 DRIVE1_LATE=0
	$(MODEL_CHECK) reach_host_turn "with a frame of its own waiting" REACH=7 BIT_ERRORS=0 HOST_RESETS=0 DRIVE1_LATE=0
	@echo "MODEL: every broken variant was caught"
