# Limmat-DCS scan shift mode

# Clocks
# clk and hclk shift together at 100 MHz, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]

# Test controls
# scan_en is left free and timed, because the tester moves it between shift and capture.
# Hold scan_mode high, so rst_n bypasses the reset synchroniser as in every scan pattern.
set_case_analysis 1 [get_pins u_tap.u_scan_mode_buf.u_buf/Y]
# Hold mbist_mode low behind its synchroniser (QN high), so the SRAMs take their functional
# inputs. The TAP side stays free, so that crossing keeps its bound.
set_case_analysis 1 [get_pins {u_mbist.u_tck_sync.stage2[0]*/QN}]

# Interfaces and crossings
# The core-clock port budgets are those of the grade.
set constraints [file dirname [info script]]
source $constraints/grade.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
