# Synchronizers
# The first stage of every two-stage synchronizer takes a Gray pointer bit, a handshake level, a reset level or
# an asynchronous pin. A bound under the core period keeps the bits of one pointer value within a destination
# cycle of each other.
set synchronizers [get_pins u_core/*/u_*_sync/stage1*/D]
set_max_delay -ignore_clock_latency 5.0 -to $synchronizers
# A synchronizer's first stage has no hold relation to the signal it samples.
set_false_path -hold -to $synchronizers
