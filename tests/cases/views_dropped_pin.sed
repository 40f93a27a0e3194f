# Bad abstract for the port check: the top bit of the egress data has no pin.
/^  PIN m_axis_tdata\[127\]$/,/^  END m_axis_tdata\[127\]$/d
