# Bad abstract for the pin check: clk_core moved by one track along the south edge.
/^  PIN clk_core$/,/^  END clk_core$/s/RECT  3\.168 0 3\.192 0\.084 ;/RECT  3.312 0 3.336 0.084 ;/
