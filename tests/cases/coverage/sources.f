a.sv
b.sv
c.sv
