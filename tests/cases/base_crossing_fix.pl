# Crossing fixes of the MBIST controller in the ungated RTL of release 2.0
# The lockstep check compares the clock gating alone, so its ungated reference takes the
# reset changes that the gated RTL has had since: the tck synchroniser and the fail flags
# keep no reset, and the start detector can only fall during one.
use strict;
use warnings;

my $file = shift or die "base_crossing_fix: no file given\n";
open(my $in, '<', $file) or die "base_crossing_fix: cannot read $file\n";
my $text = do { local $/; <$in> };
close $in;

# Take the synchroniser out of the core reset
$text =~ s/(u_tck_sync \(\s*\.clk\s+\(clk\),\s*\.rst_n\s+)\(rst_n\)/$1(1'b1)/
  or die "base_crossing_fix: synchroniser reset not found\n";

# Let the start detector only fall during a reset
$text =~ s/if \(!rst_n\)\s*start_previous <= 1'b0;\s*else\s*start_previous <= start_sync & mode_sync;/start_previous <= start_sync & mode_sync & (rst_n | start_previous);/
  or die "base_crossing_fix: start detector not found\n";
$text =~ s/assign start_pulse = start_sync & mode_sync & ~start_previous;/assign start_pulse = rst_n & start_sync & mode_sync & ~start_previous;/
  or die "base_crossing_fix: start pulse not found\n";

# Clear the fail flags only at a start
$text =~ s/if \(!rst_n \|\| start_pulse\)(\s*fail_flags <= 12'b0;)/if (start_pulse)$1/
  or die "base_crossing_fix: fail flag reset not found\n";

open(my $out, '>', $file) or die "base_crossing_fix: cannot write $file\n";
print $out $text;
close $out;
print "base_crossing_fix: $file patched\n";
