# scan shift mode without port drivers, for writing the partition's shift views
set views_without_driver 1
source constraints/jvu_channel_shift.sdc
# Every clock gate is open in shift, but OpenSTA passes no clock edge through an ICG whose SE pin is held
# at 1, so scan_en is left free and the view times the gated registers too.
unset_case_analysis [get_ports scan_en]
