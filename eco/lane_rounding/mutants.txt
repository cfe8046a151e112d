# Mutants of the changed rounding logic, one a line: name | original text | replacement
half_up | assign increment = guard && (sticky || trunc[0]); | assign increment = guard;
sticky_low | assign increment = guard && (sticky || trunc[0]); | assign increment = guard && (1'b0 || trunc[0]);
parity_low | assign increment = guard && (sticky || trunc[0]); | assign increment = guard && (sticky || 1'b0);
half_to_odd | assign increment = guard && (sticky || trunc[0]); | assign increment = guard && (sticky || !trunc[0]);
parity_bit_one | assign increment = guard && (sticky || trunc[0]); | assign increment = guard && (sticky || trunc[1]);
inner_and | assign increment = guard && (sticky || trunc[0]); | assign increment = guard && (sticky && trunc[0]);
outer_or | assign increment = guard && (sticky || trunc[0]); | assign increment = guard || (sticky || trunc[0]);
guard_inverted | assign increment = guard && (sticky || trunc[0]); | assign increment = !guard && (sticky || trunc[0]);
sticky_flop_low | sticky <= sticky_in; | sticky <= 1'b0;
sticky_from_guard | sticky <= sticky_in; | sticky <= guard_in;
