# Clock report with coef_ram's A_CLK reached 3.9 ns after the core_clk edge at the pad
/^section core_clk macro u_core\.u_canceller\.coef_ram\.macro\/A_CLK$/{
n
s/^(core_clk ^) r \([-0-9.]*\):[-0-9.]*/(core_clk ^) r \1:3.9000/
}
