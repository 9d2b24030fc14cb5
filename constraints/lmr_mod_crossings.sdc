# lmr_mod clock crossings

# The word clock and the core clock have no phase relation. Every path between
# them ends at a synchronizer's first stage, at data that a handshake holds
# stable or at an elastic buffer read register, whose entry's tag tells when
# it is stable. Each is bounded from its launch, clock latency aside, to
# 700 ps, or 300 ps into the read registers, and has no hold check. The same
# paths join the two clock trees in mode shift, where they carry no shift
# data.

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

# Elastic buffer entries: data and valid bit are written on the word clock's
# rising edge, and the entry's Gray tag steps on the falling edge half a word
# after the write and half a word before the next one. A read whose tag shows
# its lap held then takes settled data, provided that data and tag each reach
# their read registers within half a word less the word and core clock skews
# (80 and 100 ps) and 20 ps for the read registers' hold, that is 300 ps.
set eb_data [get_cells {
  u_elastic_buffer.g_entry*.data*
  u_elastic_buffer.g_entry*.valid*
}]
set eb_data_readers [get_cells {
  u_elastic_buffer.read_data*
  u_elastic_buffer.stored_valid*
}]
set eb_tags [get_cells {
  u_elastic_buffer.g_entry*.lap*
  u_elastic_buffer.g_entry*.mark*
}]
set eb_tag_readers [get_cells u_elastic_buffer.stored_tag*]
# Entry data settles before its tag can show it held
set_max_delay 300 -ignore_clock_latency -from $eb_data -to $eb_data_readers
# Entry data: no hold check, since its tag shows it waiting while it changes
set_false_path -hold -from $eb_data -to $eb_data_readers
# Entry tag shows waiting before its data can change
set_max_delay 300 -ignore_clock_latency -from $eb_tags -to $eb_tag_readers
# Entry tag: no hold check, since a read takes either side of its one-bit step
set_false_path -hold -from $eb_tags -to $eb_tag_readers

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
