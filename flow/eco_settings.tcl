# Settings of the metal-only ECO stage

# Route the changed nets on these layers alone, which holds Via3 and every layer above it
set eco_layers Metal2-Metal3
