
# cumulative ratio of every gate's net
# Appended to a copy of the kit's antenna deck after the ratios are summed.
# Each line gives the gate's lower left corner in um and its ratio after
# TopMetal2, which in this deck is the largest of its steps.
if $ratios
  File.open($ratios, 'w') do |file|
    ar_all_layers.data.each do |polygon|
      values = polygon.properties
      box = polygon.bbox
      file.puts format('%.3f %.3f %.3f', box.left * 0.001, box.bottom * 0.001, values['sum_m1_tm2'].to_f)
    end
  end
end
