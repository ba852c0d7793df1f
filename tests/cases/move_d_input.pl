#!/usr/bin/env perl
# Bad netlist for the equivalence checks: one register takes its D input from another's D net.
# usage: move_d_input.pl REGISTER SOURCE_REGISTER < NETLIST.v > CHANGED.v
use strict;
use warnings;

my ($register, $source) = @ARGV;
die "usage: move_d_input.pl REGISTER SOURCE_REGISTER\n" unless defined $source;
local $/;
my $netlist = <STDIN>;

# Instance names are escaped identifiers with the synthesis suffix after them
my ($net) = $netlist =~ /\\\Q$source\E\S*\s*\([^;]*?\.D\(([^)]*)\)/
  or die "no D pin on $source\n";
$netlist =~ s/(\\\Q$register\E\S*\s*\([^;]*?\.D\()[^)]*\)/$1$net)/
  or die "no D pin on $register\n";
print $netlist;
