/^u_dump\.u_coherent_memory\.u_macro\t/d
