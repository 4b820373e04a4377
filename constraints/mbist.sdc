# Limmat-DCS memory test mode

# Clocks
set constraints [file dirname [info script]]
source $constraints/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]

# Test controls
# Hold scan_en low, because memory test runs with the chains idle.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, so the core reset comes through its synchroniser.
set_case_analysis 0 [get_pins u_tap.u_scan_mode_buf.u_buf/Y]
# Hold mbist_mode high behind its synchroniser (QN low), so the SRAMs take the controller's
# inputs. The TAP side stays free, so that crossing keeps its bound.
set_case_analysis 0 [get_pins {u_mbist.u_tck_sync.stage2[0]*/QN}]

# Interfaces and crossings
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
source $constraints/scan_chains.sdc
