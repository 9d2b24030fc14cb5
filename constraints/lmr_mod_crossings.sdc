# lmr_mod clock crossings

# The word clock and the core clock have no phase relation. Every path between
# them ends at a synchronizer's first stage or at data that a handshake holds
# stable, so each is bounded to 700 ps from its launch, clock latency aside,
# and has no hold check. The same paths join the two clock trees in mode
# shift, where they carry no shift data.

set word_to_core_sync [get_pins {
  u_elastic_buffer.u_sync_word_reset.meta*/D
  u_elastic_buffer.u_sync_write_stopped.meta*/D
  u_elastic_buffer.u_sync_write_pointer.meta*/D
  u_drain.u_sync_toggle.meta*/D
  u_sync_ofs_ack.meta*/D
}]
set core_to_word_sync [get_pins {
  u_elastic_buffer.u_sync_reader_enable.meta*/D
  u_sync_mode.meta*/D
  u_window.u_sync_code.meta*/D
  u_window.u_sync_toggle.meta*/D
  u_offset_codes.u_sync_toggle.meta*/D
}]

# Word side to core side: Gray write pointer, reset and restart state,
# snapshot toggle and offset acknowledge into their synchronizers
set_max_delay 700 -ignore_clock_latency -to $word_to_core_sync
# Word side to core side: hold checks removed on the same synchronizer inputs
set_false_path -hold -to $word_to_core_sync

# Core side to word side: reader enable and the static and toggled
# configuration into their synchronizers
set_max_delay 700 -ignore_clock_latency -to $core_to_word_sync
# Core side to word side: hold checks removed on the same synchronizer inputs
set_false_path -hold -to $core_to_word_sync

# Elastic buffer entries: written on the word clock and read on the core
# clock only after the synchronized write pointer has passed them
set eb_entries [get_cells {
  u_elastic_buffer.g_entry*.data*
  u_elastic_buffer.g_entry*.valid*
  u_elastic_buffer.g_entry*.lap*
}]
set eb_readers [get_cells {
  u_elastic_buffer.read_data*
  u_elastic_buffer.stored_valid*
  u_elastic_buffer.stored_lap*
}]
# Entry data is held from its write until the reader has taken it
set_max_delay 700 -ignore_clock_latency -from $eb_entries -to $eb_readers
# Entry data: no hold check, for the same reason
set_false_path -hold -from $eb_entries -to $eb_readers

# Snapshot: held on the word side from the end of one window to the end of
# the next, and read on the core side after its toggle is synchronized
set snapshot_sources [get_cells {
  g_lane*.u_accumulator.snapshot*
  u_window.snapshot_epoch*
}]
set snapshot_readers [get_cells {
  u_drain.acc_count*
  u_drain.acc_epoch*
}]
# Snapshot and epoch are held stable while the drain reads them
set_max_delay 700 -ignore_clock_latency -from $snapshot_sources -to $snapshot_readers
# Snapshot and epoch: no hold check, for the same reason
set_false_path -hold -from $snapshot_sources -to $snapshot_readers

# The word reset is asynchronous and reaches only the reset synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_ports wrst_n]
# Word reset: no hold check on an asynchronous input
set_false_path -hold -from [get_ports wrst_n]
